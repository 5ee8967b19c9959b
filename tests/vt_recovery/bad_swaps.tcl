# Vt recovery hook on bad swaps

# Read the routed database that the hook starts from
read_db $::env(VT_BAD_ODB)
set block [ord::get_db_block]
set work $::env(VT_BAD_DIR)
file mkdir $work
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR} { set ::env($name) $work }
set ::env(NUM_CORES) 1

# Pick a cell of a Vt flavour and a master of another cell for the cases
foreach inst [$block getInsts] {
    if {[regexp {^(BUFx2|INVx1)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} { set cell [$inst getName]; break }
}
set other [expr {[string match BUF* [[[$block findInst $cell] getMaster] getName]] ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
puts "vt_bad: cell $cell, master [[[$block findInst $cell] getMaster] getName]"

# Stand in for the timing session with a shell script that writes the case's swaps and exits with its status
proc session {status swaps} {
    set script $::env(VT_BAD_DIR)/session.sh
    set file [open $script w]
    puts $file "#!/bin/sh"
    if {$swaps ne "none"} { puts $file "printf '%s\\n' '$swaps' > \"\$VT_SWAPS\"" }
    puts $file "exit $status"
    close $file
    file attributes $script -permissions 0755
    set ::env(OPENROAD_EXE) $script
}

set cases [list \
    "session_failed"   1 "" "the timing session failed" \
    "no_swaps_file"    0 none "couldn't open" \
    "unknown_cell"     0 "no_such_cell BUFx2_ASAP7_75t_R" "names no cell or master" \
    "unknown_master"   0 "$cell NOSUCH_ASAP7_75t_R" "names no cell or master" \
    "other_cell"       0 "$cell $other" "not another Vt of the same cell" \
]
set misses 0
foreach {case status swaps expected} $cases {
    session $status $swaps
    if {[catch {source $::env(VT_BAD_HOOK)} message]} {
        if {[string first $expected $message] >= 0} {
            puts "vt_bad: caught $case: $message"
        } else {
            puts "vt_bad: FAIL $case: failed with '$message', expected '$expected'"
            incr misses
        }
    } else {
        puts "vt_bad: FAIL $case: the hook passed"
        incr misses
    }
}
set verdict "vt_bad: [expr {$misses ? "FAIL" : "PASS"}], $misses misses"
puts $verdict
set result [open $work/result.txt w]
puts $result $verdict
close $result
if {$misses} { exit 1 }
