# NLF Vt recovery on the routed database

# Find the swaps in a timing session of its own on the routed database
# The fill step's session holds the flow's SDC, which a second read_sdc would add to rather than replace.
set session [file join [file dirname [info script]] vt_session.tcl]
set ::env(VT_START_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(VT_REPORT) $::env(REPORTS_DIR)/5_3_vt_recovery.rpt
set ::env(VT_SWAPS) $::env(RESULTS_DIR)/5_3_vt_swaps.txt
set ::env(VT_SPEF) $::env(RESULTS_DIR)/5_3_vt_route.spef
set session_log $::env(LOG_DIR)/5_3_vt_recovery.log
file delete -force $::env(VT_SWAPS)

# Extract the routed wires as the final report does
# The timer's own extraction leaves out the via resistance, and read the worst setup path 5.4 ps better than the
# final report in the first layout with this step, so the swaps ate margin that sign-off then missed.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_3_vt_route.def
set ::env(EXTRACT_SPEF) $::env(VT_SPEF)
write_def $::env(EXTRACT_DEF)
exec openroad -exit -no_init [file join [file dirname [info script]] extract.tcl] > $::env(LOG_DIR)/5_3_vt_extract.log 2>@1
puts "vt_recovery: [exec grep RCX-0045 $::env(LOG_DIR)/5_3_vt_extract.log]"
puts "vt_recovery: timing session, log in $session_log"
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $session >& $session_log} message]} {
    error "vt_recovery: the timing session failed ($message), see $session_log"
}
set log [open $session_log]
foreach line [split [read $log] "\n"] {
    if {[string match "vt_recovery: *" $line]} { puts $line }
}
close $log

# Swap the same cells here, checking each against its start
set db [ord::get_db]
set block [ord::get_db_block]
set swaps [open $::env(VT_SWAPS)]
set count 0
foreach line [split [read $swaps] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set twin [$db findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} { error "vt_recovery: swap '$line' names no cell or master" }
    set from [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $from {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
        error "vt_recovery: $name would change from $from to $master, not another Vt of the same cell"
    }
    replace_cell [get_cells $name] $master
    incr count
}
close $swaps
puts "vt_recovery: $count cells swapped in the routed database"
