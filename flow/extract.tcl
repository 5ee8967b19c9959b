# NLF extraction of the routed layout

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistance
# The technology LEF has none, and the platform gives it in kilohms to set_layer_rc, which the extractor does not
# read. Sign-off sets the same values on the cut layers.
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $file

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
