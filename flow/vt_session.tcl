# NLF Vt recovery timing session

# Read the routed database at every corner of the flow
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(VT_START_ODB)
set block [ord::get_db_block]

# Annotate the extracted wires before the constraints
# The SDC takes each port's reference register from the clock arrival, which must come from these wires, as in
# sign-off and the final report.
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(VT_SPEF) }

# Time the functional mode as sign-off does, on the extraction of the final report
# The flow's SDC holds the repair margins of the clock tree step and no case analysis, so the project SDC is read
# instead. Its port delays count from the clock arrival, which it takes only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(VT_TIMER_SETUP)] && $::env(VT_TIMER_SETUP) ne ""} { source $::env(VT_TIMER_SETUP) }

source [file join [file dirname [info script]] vt_swap.tcl]
set vt::corners $::env(CORNERS)
set vt::setup_target $::env(VT_SETUP_TARGET)
set vt::hold_target $::env(VT_HOLD_TARGET)
set vt::prefix vt_recovery
set vt::report [open $::env(VT_REPORT) w]

vt::say "routed: [vt::mix_line]"
vt::say "start: [$block getName], [llength [$block getInsts]] instances, [vt::slack_line] ps"
vt::say "start: [vt::start] path ends below $vt::setup_target ps setup or $vt::hold_target ps hold"

# Swap cells one Vt step slower by slack
set resized [vt::recover $::env(VT_RECOVERY_STEPS)]
vt::say "end: [vt::slack_line] ps"
vt::say "recovered: [vt::mix_line]"
close $vt::report

# Write each swapped cell with its new master
set swaps [open $::env(VT_SWAPS).tmp w]
foreach name [lsort $resized] {
    puts $swaps "$name [[[$block findInst $name] getMaster] getName]"
}
close $swaps
file rename -force $::env(VT_SWAPS).tmp $::env(VT_SWAPS)
