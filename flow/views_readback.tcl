# NLF view read-back, one corner in one role

set role $::env(READBACK_ROLE)
set corner $::env(READBACK_CORNER)
source [file join [file dirname [info script]] views_liberty.tcl]
read_open_gates_liberty $::env(READBACK_LIBS) $::env(READBACK_LIBERTY)

# Read the flat layout under the project SDC or the hand-off SDC, or the views under the hand-off SDC
if {$role eq "flat" || $role eq "handoff"} {
    foreach lef $::env(READBACK_LEFS) { read_lef $lef }
    read_def $::env(FINAL_DEF)
    read_spef $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    if {$role eq "flat"} {
        source $::env(READBACK_SDC)
    } else {
        # Take the hand-off SDC less its design line, which names the views' cell
        set file [open $::env(READBACK_SDC)]
        set text [read $file]
        close $file
        eval [regsub -all -line {^current_design .*$} $text ""]
    }
} else {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_VIEW_LEF)
    read_liberty $::env(READBACK_VIEW_LIB)
    read_verilog $::env(READBACK_WRAPPER)
    link_design nlf_top

    # List the abstract's pins with their layers and shapes
    set master [[ord::get_db] findMaster $::env(READBACK_CELL)]
    set out [open $::env(READBACK_PINS) w]
    puts $out [list SIZE [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out [list PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    close $out

    # Take the hand-off SDC, less its design line
    set file [open $::env(READBACK_SDC)]
    set text [read $file]
    close $file
    eval [regsub -all -line {^current_design .*$} $text ""]

    # Leave the model's delay arcs underated, for comparison only
    # The model's delays are nominal, so they need the SDC's derates like any cell.
    if {$::env(READBACK_MODEL_DERATE) eq "none"} {
        set model [get_lib_cells */$::env(READBACK_CELL)]
        set_timing_derate -cell_delay -early 1.0 $model
        set_timing_derate -cell_delay -late 1.0 $model
    }
}

# Write each port's worst setup and hold slack
set out [open $::env(READBACK_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    puts $out [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out

# Write the worst setup path of each port under a bound, and whether the bound is what times it
set out [open $::env(READBACK_BOUNDS) w]
foreach name $::env(READBACK_BOUNDED) {
    set port [get_ports $name]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths $way $port -path_delay max] 0]
    if {$end eq ""} {
        puts $out [list $name untimed INF]
    } else {
        puts $out [list $name [expr {[$end is_path_delay] ? "bound" : "clocks"}] [get_property $end slack]]
    }
}
close $out
puts "views_readback: $role in $::env(READBACK_MODE) at $corner, [llength [concat [all_inputs] [all_outputs]]] ports in $::env(READBACK_SLACKS)"
