# ----------------------------------------------------------------------------
# pins.tcl  Filter partition pin edge
# ----------------------------------------------------------------------------

# Pin edge
#
# Every signal pin is on M5 along the south edge. The top places u_filter1
# and u_filter3 mirrored, so this one edge faces the band in all four copies,
# and the functional pins on its eastern part lie near the die's vertical
# center. The scan pins may take the whole edge, beside the ends of their
# chains.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pin_span  90.0
set die_east  [expr {[$die xMax] / double($dbu)}]
set pin_west  [expr {$die_east - $pin_span}]
set pin_east  [expr {$die_east - 2.0}]

set functional {}
set scan {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        lappend scan [$bterm getName]
    } else {
        lappend functional [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $functional -region bottom:$pin_west-$pin_east
set_io_pin_constraint -pin_names $scan -region bottom:*
