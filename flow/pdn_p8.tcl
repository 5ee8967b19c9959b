# NLF speed grade P = 8 power grid

source [file join [file dirname [info script]] pdn.tcl]

# Add an M5 pair just east of each north macro pair
# The core's M5 straps stop at the macro halos, so the rails between a pair's east halo and the next full
# strap are fed from one end only. East of the weights those rails carry the register port's clock gates,
# which read 3.36% of drop at placement, against at most 2% elsewhere.
set halo_x 2.16
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend north $inst }
}
foreach inst $north {
    if {[$inst getOrient] ne "R0"} continue
    set east [expr {double([[$inst getBBox] xMax]) / $dbu + $halo_x + 0.3}]
    set next_macro [expr {double([$core xMax]) / $dbu}]
    foreach other $north {
        set west [expr {double([[$other getBBox] xMin]) / $dbu}]
        if {$west > $east - $halo_x && $west < $next_macro} { set next_macro $west }
    }
    if {$next_macro - $east < 2 * $halo_x} continue
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset [expr {$east - $core_x0}] \
        -number_of_straps 1
    puts [format "pdn_p8: M5 pair at %.2f um, east of %s" $east [$inst getName]]
}

# Add an M5 pair at the core's east edge
# The last regular pair stands about 10 um short of the edge, so the row ends east of it were fed from their
# west end alone and carried the block's worst drop wherever clock tree leaves landed there.
set edge_offset [expr {$core_x1 - $core_x0 - 1.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $edge_offset -number_of_straps 1
puts [format "pdn_p8: M5 pair at %.2f um, at the core's east edge" [expr {$core_x0 + $edge_offset}]]
