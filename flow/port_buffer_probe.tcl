# Port buffering of scan_en, with and without its case analysis

foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
set block [ord::get_db_block]

proc scan_en_loads {} {
    set net [[$::block findBTerm scan_en] getNet]
    return [llength [$net getITerms]]
}

# Buffer the inputs as placement does, with the functional SDC's case analysis held or removed
puts "port_buffer_probe: scan_en drives [scan_en_loads] pins before buffering"
if {$::env(PROBE_FREE)} { unset_case_analysis [get_ports scan_en] }
buffer_ports -inputs -buffer_cell $::env(PROBE_BUFFER)
set state [expr {$::env(PROBE_FREE) ? "removed" : "held"}]
puts "port_buffer_probe: case analysis $state, scan_en drives [scan_en_loads] pins after buffering"
