# ----------------------------------------------------------------------------
# strap_gaps.tcl  Gaps between supply straps closed to the global router
# ----------------------------------------------------------------------------

# Two straps of a pair stand closer than a wire and its spacing need (on the
# top's M7, 0.544 um straps 0.128 um apart), yet the global router counts the
# one or two tracks whose centre lines fall in the gap as free, so that the
# gcell column or row that holds the gap, which lies wholly under the pair,
# keeps a capacity of one or two tracks where the detailed router has none.
# On run 28's routed top, 54 of the clock trunks' segments on M7 lay in such
# columns, and the detailed router took them off the guide onto M5: 57 of the
# 81 vertical pieces that the clock-layer check counted outside M6-M7 lay
# within 0.6 um of an M7 strap pair, against 22% by chance.
#
# wrf_strap_gaps LAYERS MAX_GAP gives each gcell column (or row) on LAYERS
# that holds the middle of a gap under MAX_GAP um between two supply straps a
# capacity of none, along the length that both straps share. The router's
# region adjustment leaves the first and last gcell of a region as they are
# (GlobalRouter::computeRegionAdjustments takes a share of the region's
# tracks there, which for a full adjustment is none), so each region runs
# from the gcell before the gap to the gcell after it, and one gcell beyond
# both straps' ends. The gcell size is the router's own: 15 times the mean
# track pitch of the lowest routing layer. It is checked against the grid of
# an earlier global route where the database holds one.

proc wrf_strap_gaps {layers max_gap} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
    if {$bottom eq "NULL"} {
        set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
    }
    set grid [$block findTrackGrid $bottom]
    if {$grid eq "NULL"} {
        error "strap_gaps.tcl: no track grid on [$bottom getName]"
    }
    if {[$bottom getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set pitch [expr {int(([lindex $tracks end] - [lindex $tracks 0]) / double([llength $tracks] - 1))}]
    set tile [expr {15 * $pitch}]
    set gcells [$block getGCellGrid]
    if {$gcells ne "NULL"} {
        set xs [$gcells getGridX]
        if {[llength $xs] > 1 && [lindex $xs 1] - [lindex $xs 0] != $tile} {
            error "strap_gaps.tcl: gcells of [expr {[lindex $xs 1] - [lindex $xs 0]}] dbu in the database, $tile computed"
        }
    }
    set die [$block getDieArea]
    set total 0
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "strap_gaps.tcl: no layer $name"
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        # Each strap as its interval across the layer's direction, then along
        set rects {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {$horizontal} {
                        lappend rects [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                    } else {
                        lappend rects [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                    }
                }
            }
        }
        set rects [lsort -integer -index 0 $rects]
        set gaps 0
        set count [llength $rects]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $rects $i] a0 a1 l0 l1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $rects $j] b0 b1 m0 m1
                if {$b0 - $a1 > $max_gap * $dbu} break
                if {$b0 <= $a1} continue
                set lo [expr {max($l0, $m0)}]
                set hi [expr {min($l1, $m1)}]
                if {$hi <= $lo} continue
                set middle [expr {($a1 + $b0) / 2}]
                set across0 [expr {$middle - $tile}]
                set across1 [expr {$middle + $tile}]
                set along0 [expr {$lo - $tile}]
                set along1 [expr {$hi + $tile}]
                if {$horizontal} {
                    set box [list $along0 $across0 $along1 $across1]
                } else {
                    set box [list $across0 $along0 $across1 $along1]
                }
                lassign $box x0 y0 x1 y1
                set x0 [expr {max($x0, [$die xMin])}]
                set y0 [expr {max($y0, [$die yMin])}]
                set x1 [expr {min($x1, [$die xMax])}]
                set y1 [expr {min($y1, [$die yMax])}]
                set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -layer $name -adjustment 1.0
                incr gaps
            }
        }
        puts "strap_gaps: $gaps gaps under $max_gap um between straps on $name closed to the global router (gcells of [expr {$tile / double($dbu)}] um)"
        incr total $gaps
    }
    return $total
}
