# NLF spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set vt_suffix $::env(SPARE_VT_SUFFIX)

# Share the cells between the cluster's two rows, each to the shorter row, the tie-low cell first
set tie_master [$db findMaster TIELOx1$vt_suffix]
if {$tie_master eq "NULL"} { error "spares: no master TIELOx1$vt_suffix" }
set width(TIELOx1) [$tie_master getWidth]
set row_cells [list [list TIELOx1] {}]
set row_widths [list $width(TIELOx1) 0]
foreach cell $::env(SPARE_CELLS) {
    set master [$db findMaster $cell$vt_suffix]
    if {$master eq "NULL"} { error "spares: no master $cell$vt_suffix" }
    set width($cell) [$master getWidth]
    set line [expr {[lindex $row_widths 1] < [lindex $row_widths 0] ? 1 : 0}]
    lset row_cells $line [concat [lindex $row_cells $line] $cell]
    lset row_widths $line [expr {[lindex $row_widths $line] + $width($cell)}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# Kind of a cell in instance names: its function, in lower case
proc spare_kind {cell} {
    regsub {x[0-9p]+f?$} [string tolower $cell] "" kind
    return $kind
}

# Collect the extent of the rows at each height
# Rows are cut around every macro and its halo, so a cluster on rows stays clear of them.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    set orientation([$box yMin]) [$row getOrient]
}

# Test whether a cluster with its lower left corner at x, y lies wholly on rows
proc cluster_free {x y} {
    upvar row_spans row_spans cluster_width cluster_width row_height row_height
    foreach line {0 1} {
        set line_y [expr {$y + $line * $row_height}]
        if {![info exists row_spans($line_y)]} { return 0 }
        set covered 0
        foreach span $row_spans($line_y) {
            lassign $span x0 x1
            if {$x >= $x0 && $x + $cluster_width <= $x1} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    return 1
}

# Set out the grid: the fewest columns and rows whose pitch stays within SPARE_PITCH, clusters at cell centres
set pitch_limit [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_limit))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch_limit))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
puts [format "spares: grid of %d columns and %d rows, pitch %.2f x %.2f um" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Find each cluster's place: its grid point snapped to sites and even rows, or the nearest free place to it
# A grid point on a macro or its halo, where no rows stand, moves to the nearest place clear of them, searched outward in steps of
# two rows, up to one pitch away.
set step [expr {2 * $row_height}]
set reach [expr {int(min($pitch_x, $pitch_y) / $step)}]
set offsets {}
for {set dy -$reach} {$dy <= $reach} {incr dy} {
    for {set dx [expr {-$reach * $step / $site_width}]} {$dx <= $reach * $step / $site_width} {incr dx} {
        set distance [expr {hypot($dx * $site_width, $dy * $step)}]
        if {$distance <= $reach * $step} { lappend offsets [list $distance [expr {$dx * $site_width}] [expr {$dy * $step}]] }
    }
}
set offsets [lsort -real -index 0 $offsets]
set places {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set x0 [expr {[$core xMin] + round(($centre_x - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + round(($centre_y - $row_height - [$core yMin]) / $step) * $step}]
        set found 0
        foreach offset $offsets {
            lassign $offset distance dx dy
            set x [expr {$x0 + $dx}]
            set y [expr {$y0 + $dy}]
            if {[cluster_free $x $y]} {
                set found 1
                break
            }
        }
        if {!$found} { error "spares: no free place within [expr {$reach * $step / $dbu}] um of grid point x$column y$row" }
        if {$distance > 0} { incr moved }
        lappend places [list "x${column}y${row}" $x $y]
    }
}
puts "spares: [llength $places] clusters, $moved of them moved off a macro or its halo"

# Create each cluster, place its cells side by side in two rows and tie every input to its tie-low cell
set gates {}
set flops {}
set tie_nets {}
foreach place $places {
    lassign $place cluster x y
    set tie_net [odb::dbNet_create $block "spare_${cluster}_tielo_net"]
    lappend tie_nets $tie_net
    foreach cells $row_cells line {0 1} {
        set cell_y [expr {$y + $line * $row_height}]
        set cell_x $x
        foreach cell $cells {
            set master [expr {$cell eq "TIELOx1" ? $tie_master : [$db findMaster $cell$vt_suffix]}]
            set inst [odb::dbInst_create $block $master "spare_${cluster}_[spare_kind $cell]"]
            $inst setOrient $orientation($cell_y)
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            incr cell_x $width($cell)
            # Tie the flop's CLK too, whose pin is of the clock kind rather than a signal
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$cell eq "TIELOx1" || [[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $tie_net }
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} \
                        && [$iterm getNet] ne $tie_net} {
                    error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
                }
            }
            if {[$master isSequential]} { lappend flops $inst } else { lappend gates $inst }
        }
    }
}
global_connect

# Keep the gates and tie nets from every repair and buffer removal
# The flops are left free, because the tree builder stops on a dont_touch flop. With their clock pins tied, no
# clock net reaches them and no path is timed through them, so no repair step meets them.
foreach inst $gates { set_dont_touch [get_cells [$inst getName]] }
foreach net $tie_nets { set_dont_touch [get_nets [$net getName]] }
set untouched 0
foreach inst $gates { if {[$inst isDoNotTouch]} { incr untouched } }
if {$untouched != [llength $gates]} { error "spares: only $untouched of [llength $gates] gates are dont_touch" }
puts "spares: [llength $gates] gates and tie cells set dont_touch, [llength $flops] flops left free"
