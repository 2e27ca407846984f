# ----------------------------------------------------------------------------
# pins.tcl  Top pin edges
# ----------------------------------------------------------------------------

# Pin edges
#
# The descriptor and AXI4-Lite ports face the parser on the west edge, the
# prediction port faces reconstruction on the east edge, and the AXI4 port
# with clk_fabric faces the fabric on the north edge. The 197 north pins may
# take M7 within 48 um centred on the gap between the northern partitions,
# because the 12 um gap alone has 187 tracks, and pins_post.tcl then packs
# them on the free tracks nearest the gap's centre. The scan ports of the
# eastern partitions' chains are east too, and all other pins west.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set west_filter [$block findInst u_filter0]
set east_filter [$block findInst u_filter1]
set gap_center [expr {([[$west_filter getBBox] xMax] + [[$east_filter getBBox] xMin]) / 2.0 / $dbu}]
set north_x0 [expr {$gap_center - 24.0}]
set north_x1 [expr {$gap_center + 24.0}]

# North pins over a partition
#
# A pin over a partition must run down M7 to the band, since the partition
# blocks M1 to M6. Beside the top's M7 straps that track is not free: in run
# 17 a pin 0.24 um from a strap was routed across the partition's corner on
# M6, a short. The pin placer therefore leaves out the north edge within
# WRF_PIN_STRAP_CLEARANCE um of each M7 strap, and 0.1 um more for the
# pin's own width and the placer's slot grid.
set clearance [expr {round(($::env(WRF_PIN_STRAP_CLEARANCE) + 0.1) * $dbu)}]
set excludes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            set x0 [expr {([$wire xMin] - $clearance) / double($dbu)}]
            set x1 [expr {([$wire xMax] + $clearance) / double($dbu)}]
            if {$x1 < $north_x0 || $x0 > $north_x1} continue
            lappend excludes -exclude top:[format %.3f $x0]-[format %.3f $x1]
        }
    }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excludes]
puts "pins.tcl: [expr {[llength $excludes] / 2}] M7 strap ranges left out of the north edge"

# The M7 tracks of the north edge that the placer may use, for pins_post.tcl
set m7 [$tech findLayer M7]
set ::wrf_north_tracks {}
set ::wrf_north_center [expr {round($gap_center * $dbu)}]
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x < $north_x0 * $dbu || $x > $north_x1 * $dbu} continue
    set free 1
    foreach {flag range} $excludes {
        lassign [split [string range $range 4 end] -] x0 x1
        if {$x >= $x0 * $dbu && $x <= $x1 * $dbu} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend ::wrf_north_tracks $x
    }
}

# The core clock enters at the band's mid-height, where its trunk runs east
# between the partitions.
set south_filter [$block findInst u_filter2]
set band_y0 [expr {[[$south_filter getBBox] yMax] / double($dbu)}]
set band_y1 [expr {[[$west_filter getBBox] yMin] / double($dbu)}]
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]

set north {}
set east  {}
set west  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        axi_*       { lappend north $name }
        clk_fabric  { lappend north $name }
        pred_*      { lappend east $name }
        clk_core    { }
        default     {
            # The scan ports of chains 6 to 11 and 18 to 23 run through the
            # eastern partitions u_filter1 and u_filter3: they take the east
            # edge, so that no scan hop crosses the band (run 21: scan_out[20]
            # missed setup by 48 ps across it).
            if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> dir bit]
                && (($bit >= 6 && $bit <= 11) || ($bit >= 18 && $bit <= 23))} {
                lappend east $name
            } else {
                lappend west $name
            }
        }
    }
}
set_io_pin_constraint -pin_names $north -region top:$north_x0-$north_x1
set ::wrf_north_pins $north

# East and west pins take the band's stretch of their edges, because beside a
# partition a pin below M7 has only the 1 um die margin to reach the band.
set_io_pin_constraint -pin_names $east  -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $west  -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names clk_core -region left:[expr {$band_middle - 2.0}]-[expr {$band_middle + 2.0}]
