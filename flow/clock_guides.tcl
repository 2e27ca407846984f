# ----------------------------------------------------------------------------
# clock_guides.tcl  Trunk net guides lifted to the clock layers
# ----------------------------------------------------------------------------

# The global router gives a clock net above the last buffer level the
# layers in WRF_CLOCK_LAYERS, yet it left pieces of up to 10 um on M4 in the
# partition's tree (run 19), and the detailed router follows its guides.
# Trunk nets are traced as scripts/check_clock_layers.tcl traces them.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [split $::env(WRF_CLOCK_LAYERS) -] low_name high_name
set low  [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]
set range_layers {}
for {set level $low} {$level <= $high} {incr level} {
    lappend range_layers [$tech findRoutingLayer $level]
}
set ::tech $tech
set ::low $low
set ::high $high
set ::range_layers $range_layers
proc range_layer {direction} {
    foreach layer $::range_layers {
        if {[$layer getDirection] eq $direction} {
            return $layer
        }
    }
    error "clock_guides.tcl: no $direction layer in $::env(WRF_CLOCK_LAYERS)"
}

# Trunk nets
set tree_cells {BUF* INV* CKINV* HB* ICG*}
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set tree 0
        foreach pattern $tree_cells {
            if {[string match $pattern [$master getName]]} {
                set tree 1
            }
        }
        if {!$tree} {
            incr sinks
        } elseif {![string match ICG* [$master getName]]} {
            incr buffers
        }
    }
    if {$buffers && !$sinks} {
        lappend trunk $net
    }
}

# Guides
#
# A guide below the range stays where it touches a gcell of one of the net's
# pins, since those are the pins' access stacks. Any other one moves: a
# guide along several gcells to the range's layer of its direction, with a
# stack of the range's layers at both ends, and a single-gcell one, where
# the router had put a via, to a stack of the range's layers.
proc pin_boxes {net reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}
proc touches {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}
proc range_stack {net x0 y0 x1 y1} {
    for {set level $::low} {$level <= $::high} {incr level} {
        set layer [$::tech findRoutingLayer $level]
        set above [$::tech findRoutingLayer [expr {min($level + 1, $::high)}]]
        odb::dbGuide_create $net $layer $above [odb::new_Rect $x0 $y0 $x1 $y1] false
    }
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
set nets 0
foreach net $trunk {
    set pins [pin_boxes $net [expr {round(0.3 * $dbu)}]]
    set changes {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $low} continue
        set box [$guide getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set along [expr {$horizontal ? [$box dx] : [$box dy]}]
        set across [expr {$horizontal ? [$box dy] : [$box dx]}]
        set long [expr {$along > $across * 3 / 2}]
        if {!$long && [touches $pins {*}$corners]} continue
        lappend changes [list $guide $layer $corners $horizontal $across $long]
    }
    if {![llength $changes]} continue
    incr nets
    foreach change $changes {
        lassign $change guide layer corners horizontal size long
        lassign $corners x0 y0 x1 y1
        odb::dbGuide_destroy $guide
        incr moved
        if {!$long} {
            range_stack $net $x0 $y0 $x1 $y1
            continue
        }
        set target [range_layer [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]]
        odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] false
        if {$horizontal} {
            range_stack $net $x0 $y0 [expr {$x0 + $size}] $y1
            range_stack $net [expr {$x1 - $size}] $y0 $x1 $y1
        } else {
            range_stack $net $x0 $y0 $x1 [expr {$y0 + $size}]
            range_stack $net $x0 [expr {$y1 - $size}] $x1 $y1
        }
    }
}
puts "clock_guides: $moved guides of $nets trunk nets moved to $::env(WRF_CLOCK_LAYERS)"
