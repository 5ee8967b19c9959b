# Global route segments

read_db $::env(GRT_ODB)
write_global_route_segments $::env(SEGMENTS_FILE)
