# NLF power of one activity window

foreach name {POWER_LIBS POWER_LEFS POWER_SDC POWER_SAIF POWER_SCOPE POWER_JSON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "window_power: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# Read the typical libraries and the cell views
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}

# Read the final netlist with its extracted parasitics, or the final DEF with wires estimated from placement
if {$spef ne ""} {
    read_verilog $::env(POWER_NETLIST)
    link_design nlf
    read_sdc $::env(POWER_SDC)
    puts "window_power: parasitics extracted, from $spef"
    read_spef $spef
    report_parasitic_annotation
} else {
    read_def $::env(POWER_DEF)
    read_sdc $::env(POWER_SDC)
    source $::env(POWER_RC)
    puts "window_power: parasitics estimated from placement, no SPEF given"
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Read the window's activity
puts "window_power: activity from $::env(POWER_SAIF), scope $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Write the power by group
report_power -format json -digits 6 > $::env(POWER_JSON)
puts "window_power: written to $::env(POWER_JSON)"
