# NLF synthesis

# Arguments
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner in all three Vt flavours, standard cells first for the units
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Read the technology and cell views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# Bar cells that the layout avoids or that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source, as written
set_reset_inputs {core_rst_n cfg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Raise the memory limit, because the ring window stores are register arrays of 4,608 bits
set_memory_limit 16384

# Infer clock gates below the instantiated unit gates, for sets of 8 bits or more to limit the gated branches of the tree
# The input port, output data and register-port registers keep their enables as multiplexers, because in_valid,
# out_ready and csr_req drive those enables in the same cycle and must not reach a gate.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {u_loader.u_framer.port_* u_packer.out_data u_csr_port.core_*}

# Read the design, with the speed grade's defines
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}]
puts "synth: defines \"$defines\""
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
read_rtl -top nlf {*}$define_options {*}$rtl_files
link_design nlf

# Keep the instantiated clock gates, also those that are always enabled
set unit_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "synth: [llength $unit_gates] instantiated clock gates kept"
set_dont_touch $unit_gates

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize
write_netlist $out_dir/nlf.v
write_hints $out_dir/hints

# Report
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
puts "synth: netlist written to $out_dir/nlf.v"
