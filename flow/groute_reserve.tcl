# Global route with a wider vertical reserve

read_db $::env(GRT_ODB)
set reserve $::env(VERTICAL_RESERVE)
puts "groute_reserve: read $::env(GRT_ODB)"

# Reserve the platform's share on every layer, and more on the vertical ones
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M3 M5 M7} {
    set_global_routing_layer_adjustment $layer $reserve
}
set_routing_layers -signal M2-M7 -clock M4-M7
puts "groute_reserve: M3, M5 and M7 keep $reserve of their tracks in reserve, the other layers 0.25"

# Route again from the placed and repaired cells
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion
write_global_route_segments $::env(SEGMENTS_FILE)
puts "groute_reserve: segments written to $::env(SEGMENTS_FILE)"
