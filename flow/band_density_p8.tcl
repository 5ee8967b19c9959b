# NLF speed grade: cap the cell density of the tile band's south end during global placement
#
# The read bits of tile macro 0 pass under macro 1 and turn north into the band beside the lowest read pins of
# macro 1. With the setup repair at placement the band's tightest area there read 97% at global route and 96%
# with the 30% reserve (run r29). A soft blockage over the whole band width, from the core's south edge to
# 15.12 um above the tile row, caps the cells there at 45%: 93% and 92%. Over the band's west half alone at 35%,
# the tightest area only moved east of it (97%).
#
# The blockage is soft, so that the taps under it stay legal, and partial. DEF allows only one of the two on a
# placement blockage, so it lives only during global placement: this script makes it before the first global
# placement, and flow/place_repair.tcl removes it before the placed database is written.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc band_macro_box {block index} {
    set inst [$block findInst "u_tile_buffer.g_macro\\\[$index\\\].u_sram.u_macro"]
    if {$inst eq "NULL"} { set inst [$block findInst "u_tile_buffer.g_macro\[$index\].u_sram.u_macro"] }
    if {$inst eq "NULL"} { error "band_density_p8: no tile macro $index" }
    $inst getBBox
}
set west [band_macro_box $block 1]
set east [band_macro_box $block 2]
set x0 [$west xMax]
set x1 [$east xMin]
set y0 [[$block getCoreArea] yMin]
set y1 [expr {[$west yMin] + round(15.12 * $dbu)}]
if {$x1 <= $x0 || $y1 <= $y0} { error "band_density_p8: no band between the tile macros 1 and 2" }
set band_south [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$band_south setMaxDensity 45
$band_south setSoft
puts [format "band_density_p8: soft blockage at 45%% over %.2f %.2f %.2f %.2f um" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
