# ----------------------------------------------------------------------------
# floorplan.tcl  Top floorplan additions, keep-out and scan flops
# ----------------------------------------------------------------------------

# Keep-out for the process and aging monitor
#
# 24 x 24 um, centered a third of the way in from the west edge at mid-height.
# It gets no rows, no cells and no M1 to M4 shapes, so its rows are cut, a
# placement blockage stops repair buffers and routing blockages on M1 to M4
# keep the router and the power grid's lower layers out.
#
# The rows are cut back by the macros' row halo (MACRO_ROWS_HALO_X and _Y)
# beyond the keep-out, so that no cell stands beside its routing blockages:
# a row cut at the keep-out's edge begins 0.02 um from the M2 blockage, and
# the M2 wires of a cell at its end cap then have no legal route.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set side     [expr {round(24.0 * $dbu)}]
set center_x [expr {[$die xMin] + [$die dx] / 3}]
set center_y [expr {[$die yMin] + [$die dy] / 2}]
set keep_x0  [expr {$center_x - $side / 2}]
set keep_y0  [expr {$center_y - $side / 2}]
set keep_x1  [expr {$keep_x0 + $side}]
set keep_y1  [expr {$keep_y0 + $side}]

# Rows
set halo_x  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y  [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set cut_x0  [expr {$keep_x0 - $halo_x}]
set cut_y0  [expr {$keep_y0 - $halo_y}]
set cut_x1  [expr {$keep_x1 + $halo_x}]
set cut_y1  [expr {$keep_y1 + $halo_y}]
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    incr cut_rows

    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set origin  [$row getOrigin]
    set x_start [lindex $origin 0]
    set y       [lindex $origin 1]
    set x_end   [$box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($cut_x0 - $x_start) / $width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $width
    }
    set east_start [expr {$x_start + (($cut_x1 - $x_start + $width - 1) / $width) * $width}]
    set east_sites [expr {($x_end - $east_start) / $width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
}

# Placement and routing blockages
set blockage [odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
puts [format "keep-out: (%.3f, %.3f) to (%.3f, %.3f), %d rows cut from (%.3f, %.3f) to (%.3f, %.3f)" \
    [expr {$keep_x0 / double($dbu)}] [expr {$keep_y0 / double($dbu)}] \
    [expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}] $cut_rows \
    [expr {$cut_x0 / double($dbu)}] [expr {$cut_y0 / double($dbu)}] \
    [expr {$cut_x1 / double($dbu)}] [expr {$cut_y1 / double($dbu)}]]

# ----------------------------------------------------------------------------
# Constants and scan flops
# ----------------------------------------------------------------------------
source $::env(WRF_FLOW)/constants.tcl
source $::env(WRF_FLOW)/scan_swap.tcl
