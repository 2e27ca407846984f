# ----------------------------------------------------------------------------
# macros.tcl  Window buffer placement in the filter partition
# ----------------------------------------------------------------------------

# Window buffers
#
# Both buffers stand flush with the north core edge, pins facing each other
# across a shared channel, so that the write bus and both read buses meet in
# one place above the filter logic. Their left-edge pins face east on the
# western buffer (MY) and west on the eastern one (R0).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend windows $inst
    }
}
if {[llength $windows] != 2} {
    error "macros.tcl: expected two fakeram7_64x256 window buffers, found [llength $windows]"
}
set windows [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $windows]

set channel_width 16.2
set core_top      [expr {[$core yMax] / double($dbu)}]
set core_middle   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set window_width  [expr {[[[lindex $windows 0] getMaster] getWidth] / double($dbu)}]
set window_height [expr {[[[lindex $windows 0] getMaster] getHeight] / double($dbu)}]

# The origin is rounded down to the 48 nm M4 pitch, on which place_macro puts
# the pins, so that the buffers stay inside the core.
set y       [expr {floor(($core_top - $window_height) / 0.048) * 0.048}]
set x_west  [expr {$core_middle - $channel_width / 2.0 - $window_width}]
set x_east  [expr {$core_middle + $channel_width / 2.0}]

place_macro -macro_name [[lindex $windows 0] getName] -location [list $x_west $y] -orientation MY
place_macro -macro_name [[lindex $windows 1] getName] -location [list $x_east $y] -orientation R0

foreach inst $windows {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "window %-40s %-3s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
