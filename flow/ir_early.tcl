# Early static IR drop

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set placed_def $::env(PLACED_DEF)
set vsrc_prefix $::env(IR_VSRC)
set report_file $::env(IR_REPORT)
set out_dir [file dirname $report_file]
set supply 0.7

# Read the typical libraries, cells before macros
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Read the layout and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $placed_def
read_sdc $::env(PROJECT_DIR)/constraints/nlf_func.sdc
puts "ir_early: read $placed_def"

# Set wire resistance
# The platform gives M8 and M9 no resistance, so take them from its extraction rules (RESOVER, M8 and M9).
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1.0e-10
estimate_parasitics -placement

# Set vectorless activity
set input_activity 0.1
set_power_activity -input -activity $input_activity

# Hold every clock gate enabled
# Left alone, the gated clocks follow the propagated enable activity. Under full load the MAC lanes
# run in over 99% of the cycles of a block, so a duty of 1 on every enable bounds the clock power.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {[llength $gate_enables] == 0} {
    error "ir_early: no clock gate enables found"
}
set_power_activity -pins $gate_enables -density 0 -duty 1.0
puts "ir_early: [llength $gate_enables] clock gates held enabled"
set gate [lindex [get_cells -filter "ref_name =~ ICG*"] 0]
foreach pin {ENA CLK GCLK} {
    puts "ir_early: activity of [get_full_name $gate]/$pin: [get_property [get_pins [get_full_name $gate]/$pin] activity]"
}
report_power -digits 4 > $out_dir/ir_early_power.rpt

# Replace the SRAM power by the specification's figures, every macro active
set sram_power [dict create fakeram_256x64 2.0e-3 fakeram_256x128 3.5e-3]
set sram_total 0.0
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_power $master]} {
        continue
    }
    set power [dict get $sram_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set sram_total [expr {$sram_total + $power}]
    incr sram_count
}
puts [format "ir_early: %d SRAMs at %.1f mW" $sram_count [expr {$sram_total * 1e3}]]

# Read back the cell and macro power
set cell_power ""
set macro_liberty ""
set stream [open $out_dir/ir_early_power.rpt]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
        set macro_liberty $total
    } elseif {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
        set all_liberty $total
    }
}
close $stream
if {$macro_liberty eq "" || ![info exists all_liberty]} {
    error "ir_early: no Macro or Total line in $out_dir/ir_early_power.rpt"
}
set cell_power [expr {$all_liberty - $macro_liberty}]
set total_power [expr {$cell_power + $sram_total}]

# Find the worst node of a rail
proc worst_drop {file level} {
    set stream [open $file]
    set header [split [string map {" " ""} [gets $stream]] ","]
    set column_v [lsearch -regexp -nocase $header {volt}]
    set column_x [lsearch -regexp -nocase $header {^x}]
    set column_y [lsearch -regexp -nocase $header {^y}]
    set column_layer [lsearch -regexp -nocase $header {layer}]
    if {$column_v < 0 || $column_x < 0 || $column_y < 0} {
        error "ir_early: unknown columns in $file: $header"
    }
    set worst {0.0 0 0 none}
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split [string map {" " ""} $line] ","]
        set drop [expr {abs($level - [lindex $fields $column_v])}]
        incr count
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields $column_x] [lindex $fields $column_y] [lindex $fields $column_layer]]
        }
    }
    close $stream
    if {$count == 0} {
        error "ir_early: no nodes in $file"
    }
    return $worst
}

# Solve each rail from the bump feed points
set drops {}
foreach {net level} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -vsrc ${vsrc_prefix}_$net.vsrc \
        -voltage_file $out_dir/ir_early_$net.voltage.csv \
        -enable_em -em_outfile $out_dir/ir_early_$net.current.csv
    dict set drops $net [worst_drop $out_dir/ir_early_$net.voltage.csv $level]
}

# Write the report
set limit_pct 3.0
set lines {}
lappend lines "Early static IR drop of $placed_def"
lappend lines ""
lappend lines [format "Power at TT 0.7 V, vectorless (input activity %.2f a cycle, every clock gate enabled)" $input_activity]
lappend lines [format "  standard cells (Liberty)          %7.2f mW" [expr {$cell_power * 1e3}]]
lappend lines [format "  SRAMs (%2d, specification figures) %7.2f mW" $sram_count [expr {$sram_total * 1e3}]]
lappend lines [format "  total                             %7.2f mW" [expr {$total_power * 1e3}]]
lappend lines [format "  (SRAMs by their Liberty, not used: %.2f mW)" [expr {$macro_liberty * 1e3}]]
lappend lines ""
lappend lines [format "Worst static drop from the bump feed points (limit %.0f%% of %.2f V)" $limit_pct $supply]
set over {}
foreach net {VDD VSS} {
    lassign [dict get $drops $net] drop x y layer
    set pct [expr {100.0 * $drop / $supply}]
    lappend lines [format "  %-4s %6.2f mV  %5.2f %%  at (%s, %s) um on %s" $net [expr {$drop * 1e3}] $pct $x $y $layer]
    if {$pct > $limit_pct} {
        lappend over $net
    }
}
if {[llength $over] > 0} {
    lappend lines "  over the limit: $over"
} else {
    lappend lines "  within the limit"
}
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

# Fail the target on a rail over the limit
if {[llength $over] > 0} {
    exit 1
}
