# NLF power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the dense region: the tile buffers and the MAC array east of them, below the north macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set dense_x0 $core_x1
set dense_y1 [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x128"} {
        set dense_x0 [expr {min($dense_x0, double([$box xMin]) / $dbu)}]
    } elseif {$master eq "fakeram_256x64"} {
        set dense_y1 [expr {min($dense_y1, double([$box yMin]) / $dbu)}]
    }
}
set packer_band 21.6
set dense_x1 [expr {$core_x1 - $packer_band}]

# Standard-cell rails and the lower straps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7

# Mesh across the block
# Bumps stand 50 um apart for each rail and sign-off feeds each one along the M9 straps under its 16 um pad.
# With a pair every 14.4 um, any 16 um window holds a whole M9 strap of each rail, wherever the bumps fall.
set m8_pitch 25.0
set m9_pitch 14.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset 2.0

# Double M7, M8 and M9 over the dense region, halfway between the straps above
set m7_pitch 10.8
set first [expr {ceil(($dense_x0 - $core_x0 - 2.7 - $m7_pitch / 2) / $m7_pitch) * $m7_pitch + 2.7 + $m7_pitch / 2}]
set count [expr {int(($dense_x1 - $core_x0 - $first) / $m7_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset $first -number_of_straps $count
set first [expr {ceil(($dense_x0 - $core_x0 - 2.0 - $m9_pitch / 2) / $m9_pitch) * $m9_pitch + 2.0 + $m9_pitch / 2}]
set count [expr {int(($dense_x1 - $core_x0 - $first) / $m9_pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $first -number_of_straps $count
set first [expr {2.0 + $m8_pitch / 2}]
set count [expr {int(($dense_y1 - $core_y0 - $first) / $m8_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $first -number_of_straps $count
puts [format "pdn: dense region x %.1f to %.1f um, y up to %.1f um" $dense_x0 $dense_x1 $dense_y1]

# Vias, with cut pitches that keep the upper via arrays within the spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps above
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo {1.08 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
