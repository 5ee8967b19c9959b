# NLF floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Snap a core offset in microns to the placement grid
proc grid_x {offset} {
    upvar core_x0 core_x0 site_width site_width
    expr {$core_x0 + round($offset / $site_width) * $site_width}
}

# Find the lowest row edge at or above y on which the macro's M4 pins also lie on M4 tracks
proc pin_row_y {master_name y} {
    upvar block block dbu dbu row_height row_height core_y0 core_y0
    set master [[ord::get_db] findMaster $master_name]
    set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set grid [$tracks getGridY]
    set origin [lindex $grid 0]
    set step [expr {[lindex $grid 1] - $origin}]
    set pin [lindex [[lindex [$master getMTerms] 0] getMPins] 0]
    set box [lindex [$pin getGeometry] 0]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {round(($y - $core_y0) * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    set row [expr {int(ceil(double($row) / $row_step)) * $row_step}]
    set first [expr {round($core_y0 * $dbu)}]
    for {set tries 0} {($first + $row + $pin_centre - $origin) % $step != 0} {incr tries} {
        if {$tries > 64} { error "floorplan: no row edge puts the pins of $master_name on M4 tracks" }
        incr row $row_step
    }
    expr {double($first + $row) / $dbu}
}

# Find the macros by master and sort them by role
set tile {}
set halo {}
set weights {}
set rings {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        lappend tile $name
    } elseif {$master ne "fakeram_256x64"} {
        continue
    } elseif {[string match *weight_store* $name]} {
        lappend weights $name
    } elseif {[string match *row_store* $name]} {
        lappend halo $name
    } elseif {[string match *ring* $name]} {
        lappend rings $name
    } else {
        error "floorplan: no role for the macro $name"
    }
}
foreach {role list count} [list tile $tile 4 halo $halo 4 weights $weights 2 rings $rings 2] {
    if {[llength $list] != $count} {
        error "floorplan: expected $count $role macros, found [llength $list]: $list"
    }
    puts "floorplan: $role macros [lsort -dictionary $list]"
}

# Place one macro, fixed, and return the first site east of it
proc place_one {name x y orientation gap} {
    upvar block block dbu dbu site_width site_width
    set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    expr {$x + ceil(($width + $gap) / $site_width - 1e-6) * $site_width}
}

# Place a face-to-face pair, mirrored on the left, with the shared pin channel between them
# Leave a gap before the next pair, because macros that abut break the M4 spacing rule between their
# obstructions.
proc place_pair {left right x y channel} {
    upvar block block dbu dbu site_width site_width
    set x [place_one $left $x $y MY $channel]
    place_one $right $x $y R0 0.54
}

# Plan the macro rows
# Input pins spread along the west edge, so both rows keep 10 um clear of it. The pin channels are 10 um
# next to tile macros and 7 um between the narrower 256x64 macros.
set west_clearance 10.8
set tile_channel 10.8
set small_channel 7.02
set small_height 42.0

# Place the tile buffers along the south edge, around the band of the tile window
# The tile window reads all 512 data outputs of the four macros. Buffer 0's macros face east and buffer
# 1's face west, so that two macros open onto the band and the other two onto their own channels, and no
# read bus crosses more than one macro on M6, the only horizontal layer free over them. The read pins of
# macros 1 and 2 take the lowest 37 um of their edges, and the slot select above them runs north-south, so
# the band is sized for vertical tracks: at 21.6 um its south part needed 108% of them at global route.
set tile_band 25.92
set tile [lsort -dictionary $tile]
set x [grid_x $west_clearance]
set tile_y [pin_row_y fakeram_256x128 $core_y0]
set x [place_one [lindex $tile 0] $x $tile_y MY $tile_channel]
set x [place_one [lindex $tile 1] $x $tile_y MY $tile_band]
set x [place_one [lindex $tile 2] $x $tile_y R0 $tile_channel]
set tile_east [place_one [lindex $tile 3] $x $tile_y R0 0.54]

# Place the halo row store along the north edge, then the line-buffer rings
# The rings follow the halo store, above the window former that reads them every cycle, rather than east of the
# weights, so that the north edge east of the macro row keeps room for its 120 pins. Row edges and M4 tracks
# meet every 2.16 um, so the search starts that far below the top.
set north_y [pin_row_y fakeram_256x64 [expr {$core_y1 - $small_height - 2.16}]]
set x [grid_x $west_clearance]
foreach {left right} [lsort -dictionary $halo] {
    set x [place_pair $left $right $x $north_y $small_channel]
}
set x [place_pair {*}[lsort -dictionary $rings] $x $north_y $small_channel]
set rings_east $x

# Place the weights above the centre of the MAC array, which lies between the tile row and the
# output packer
set packer_band 21.6
set weight_width [expr {2 * 16.72 + $small_channel}]
set mac_centre [expr {($tile_east + $core_x1 - $packer_band) / 2}]
set x [grid_x [expr {max($mac_centre - $weight_width / 2, $rings_east + 4.32) - $core_x0}]]
set weights_east [place_pair {*}[lsort -dictionary $weights] $x $north_y $small_channel]

# Check that every macro lies inside the core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    puts [format "floorplan: %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Spread a list of pins evenly over one stretch of an edge, in the order given
proc spread_pins {names layer edge from to} {
    upvar die_x1 die_x1 die_y1 die_y1
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 0.2} {
        error "floorplan: [llength $names] pins do not fit the $edge edge from $from to $to um"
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

# Collect the ports, buses in bit order
proc ports {pattern} {
    upvar block block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Place the input stream on the west edge, with the handshake in the middle
set data [ports {in_data\[*}]
set half [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 [expr {$half - 1}]] [ports in_valid] [ports in_ready] [ports in_last] \
    [lrange $data $half end]]
spread_pins $west M4 west $core_y0 $core_y1

# Place the output stream on the east edge, with the handshake in the middle
set data [ports {out_data\[*}]
set east [concat [lrange $data 0 [expr {$half - 1}]] [ports out_valid] [ports out_ready] [ports out_last] \
    [lrange $data $half end]]
spread_pins $east M4 east $core_y0 $core_y1

# Place clocks, resets, the register port and scan on the north edge, east of the macro row
set north [concat [ports cfg_*] [ports csr_*] [ports core_*] [ports scan_*]]
spread_pins $north M5 north [expr {$weights_east + 4.32}] [expr {$core_x1 - 1.08}]

# Check that every port is placed
set placed [llength $west]
incr placed [llength $east]
incr placed [llength $north]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: placed $placed of [llength [$block getBTerms]] ports"
}
puts "floorplan: [llength $west] pins west, [llength $east] east, [llength $north] north"
