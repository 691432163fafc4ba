# ============================================================================
# floorplan.tcl               fixed core outline and its utilization
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core rectangle
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze, from 54% of the frozen design's area
# on a 3:2 core. Later changes must fit inside it, so the utilization that
# they give is reported here and judged by the floorplan check.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set rows        $::env(CORE_ROWS)
set sites       $::env(CORE_SITES)
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set space       $::env(CORE_EDGE_SPACE)
set die_width   [expr {$core_width + 2 * $space}]
set die_height  [expr {$core_height + 2 * $space}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space $space \
                          [expr {$space + $core_width}] [expr {$space + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.3f" $cell_area $macro_area $utilization]
puts [format "Floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
          $core_width $core_height $rows $sites $die_width $die_height]
