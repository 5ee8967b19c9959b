# NLF outline

# Sum the synthesized area, counting each flop at the area of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at 62% utilization, 1.5 times as wide as high
set utilization 0.62
set width_over_height 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set height [expr {sqrt($core_area / $width_over_height)}]
set rows [expr {2 * round($height / $row_height / 2)}]
set sites [expr {round($width_over_height * $rows * $row_height / $site_width)}]
puts [format "outline: 62%% of the synthesized area gives %d rows of %d sites" $rows $sites]

# Keep the outline that the grade's settings fix, if any
if {[info exists ::env(OUTLINE_ROWS)]} {
    set rows $::env(OUTLINE_ROWS)
    set sites $::env(OUTLINE_SITES)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Leave a margin of four rows around the core
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites), %.1f%% used" \
    $cell_area $macro_area $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
