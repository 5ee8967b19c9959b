# NLF speed grade P = 8 floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
puts [format "floorplan_p8: core %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Snap a core offset in microns to the site grid
proc site_x {offset} {
    upvar core_x0 core_x0 site_width site_width
    expr {$core_x0 + round($offset / $site_width) * $site_width}
}

# Return the lowest row edge at or above y that also puts the macro's M4 pins on M4 tracks
proc pin_aligned_y {master_name y} {
    upvar block block db db dbu dbu row_height row_height core_y0 core_y0
    set master [$db findMaster $master_name]
    set grid [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
    set origin [lindex $grid 0]
    set step [expr {[lindex $grid 1] - $origin}]
    set box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [expr {round($core_y0 * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    set row [expr {int(ceil(double(round(($y - $core_y0) * $dbu)) / $row_step)) * $row_step}]
    for {set tries 0} {($first + $row + $pin_centre - $origin) % $step != 0} {incr tries} {
        if {$tries > 64} { error "floorplan_p8: no row edge puts the pins of $master_name on M4 tracks" }
        incr row $row_step
    }
    expr {double($first + $row) / $dbu}
}

# Sort the macros by role
foreach role {tile halo rings weights} { set macros($role) {} }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        lappend macros(tile) $name
    } elseif {$master ne "fakeram_256x64"} {
        continue
    } elseif {[string match *weight_store* $name]} {
        lappend macros(weights) $name
    } elseif {[string match *row_store* $name]} {
        lappend macros(halo) $name
    } elseif {[string match *ring* $name]} {
        lappend macros(rings) $name
    } else {
        error "floorplan_p8: no role for the macro $name"
    }
}
foreach {role count} {tile 4 halo 4 rings 2 weights 2} {
    set macros($role) [lsort -dictionary $macros($role)]
    if {[llength $macros($role)] != $count} {
        error "floorplan_p8: expected $count $role macros, found [llength $macros($role)]"
    }
}

# Place a macro, fixed, and return the first site at least gap east of it
# Macros that abut break the M4 spacing rule between their obstructions, so pairs keep 0.54 um apart.
proc place_fixed {name x y orientation gap} {
    upvar block block dbu dbu site_width site_width
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    expr {$x + ceil(($width + $gap) / $site_width - 1e-6) * $site_width}
}

# Macro sizes and clearances
set tile_width 16.72
set small_width 16.72
set small_height 42.0
set west_clearance 10.8
set tile_channel 10.8
set small_channel 7.02
set packer_band 21.6

# Size the tile window band from its nets
# The band holds the slot select from the 480 tile read registers to the window store and the centre
# pixels, and the store's row output to the lanes' operand registers. Traced through the synthesized
# netlists these cones have 4,306 nets at P = 5 (2,729 and 1,577) and 5,521 at P = 8 (3,291 and 2,230),
# 1.282 times as many. At P = 5 the 25.92 um band filled 94% of its tracks at global route with a 30%
# reserve, so P = 8 needs 25.92 x 1.282 x 94 / 95 = 32.9 um for 95%, rounded up to the 2.16 um step at
# which row edges and M4 tracks meet. Wider bands (38.88 and 43.2 um) gained nothing at global route.
set tile_band 34.56

# Place the tile buffers in a row near the south edge, around the band
# Buffer 0 faces east and buffer 1 west, so macros 1 and 2 open onto the band and macros 0 and 3 onto
# their own channels. The read pins take the lowest 37 um of each macro edge, and at P = 8 the band's
# south end ran out of horizontal tracks, where M6 alone crosses the macros: 105% at global route with the
# row on the south edge, whatever the band width. The row therefore stands 17.28 um above the edge, so
# that the read bits and the window rows can also pass under the macros on M2 and M4 (101% at 8.64 um).
set tile_lift 17.28
set tile_y [pin_aligned_y fakeram_256x128 [expr {$core_y0 + $tile_lift}]]
set x [site_x $west_clearance]
set x [place_fixed [lindex $macros(tile) 0] $x $tile_y MY $tile_channel]
set band_x0 [expr {$x + $tile_width}]
set x [place_fixed [lindex $macros(tile) 1] $x $tile_y MY $tile_band]
set x [place_fixed [lindex $macros(tile) 2] $x $tile_y R0 $tile_channel]
set tile_east [place_fixed [lindex $macros(tile) 3] $x $tile_y R0 0.54]
puts [format "floorplan_p8: tile window band from %.2f to %.2f um" $band_x0 [expr {$band_x0 + $tile_band}]]


# Place the halo row store in the north-west corner, above the loader
set north_y [pin_aligned_y fakeram_256x64 [expr {$core_y1 - $small_height - 2.16}]]
set x [site_x $west_clearance]
foreach {left right} $macros(halo) {
    set x [place_fixed $left $x $north_y MY $small_channel]
    set x [place_fixed $right $x $north_y R0 0.54]
}
set halo_east $x

# Place the line-buffer rings next to the halo store, above the window former that reads them
# Next to the weights the rings drew the sequencer and the second ring window east, away from the tile
# window, and its control paths to the sequencer were 130 ps worse at placement.
set x [place_fixed [lindex $macros(rings) 0] $halo_east $north_y MY $small_channel]
set rings_east [place_fixed [lindex $macros(rings) 1] $x $north_y R0 0.54]

# Place the weights above the centre of the lanes
# The lanes fill the core between the tile buffers and the packer, so their centre sets the weight pair.
set pair_width [expr {2 * $small_width + $small_channel + 0.54}]
set lane_centre [expr {($tile_east + $core_x1 - $packer_band) / 2}]
set weights_x [site_x [expr {max($lane_centre - $pair_width / 2, $rings_east + 4.32) - $core_x0}]]
set x [place_fixed [lindex $macros(weights) 0] $weights_x $north_y MY $small_channel]
set weights_east [place_fixed [lindex $macros(weights) 1] $x $north_y R0 0.54]

# Check that every macro lies inside the core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan_p8: [$inst getName] lies outside the core"
    }
    puts [format "floorplan_p8: %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Return the ports that match a pattern, buses in bit order
proc ports {pattern} {
    upvar block block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Spread pins evenly over one stretch of an edge, in the order given
proc spread_pins {names layer edge from to} {
    upvar die_x1 die_x1 die_y1 die_y1
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 0.2} {
        error "floorplan_p8: [llength $names] pins do not fit the $edge edge from $from to $to um"
    }
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_x1 $position] }
            north { set location [list $position $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Place the input stream west and the output stream east, handshakes in the middle
set data [ports {in_data\[*}]
set half [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 [expr {$half - 1}]] [ports in_valid] [ports in_ready] [ports in_last] \
    [lrange $data $half end]]
spread_pins $west M4 west $core_y0 $core_y1
set data [ports {out_data\[*}]
set east [concat [lrange $data 0 [expr {$half - 1}]] [ports out_valid] [ports out_ready] [ports out_last] \
    [lrange $data $half end]]
spread_pins $east M4 east $core_y0 $core_y1

# Place clocks, resets, the register port and scan on the north edge, east of the weights
set north [concat [ports cfg_*] [ports csr_*] [ports core_*] [ports scan_*]]
spread_pins $north M5 north [expr {$weights_east + 4.32}] [expr {$core_x1 - 1.08}]

# Check that every port is placed
set placed [expr {[llength $west] + [llength $east] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan_p8: placed $placed of [llength [$block getBTerms]] ports"
}
puts "floorplan_p8: [llength $west] pins west, [llength $east] east, [llength $north] north"
