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
# A guide below the range that runs along more than one gcell moves to the
# range's layer of its direction, with a stack from its own layer to the
# range's top at both of its ends. Single-gcell guides stay, since they hold
# the pins' access stacks: taking those that touch no pin away as well left
# nets unconnected in detailed routing (DRT-0218, run 19).
proc end_stack {net layer x0 y0 x1 y1} {
    for {set level [$layer getRoutingLevel]} {$level <= $::high} {incr level} {
        set here [$::tech findRoutingLayer $level]
        set above [$::tech findRoutingLayer [expr {min($level + 1, $::high)}]]
        odb::dbGuide_create $net $here $above [odb::new_Rect $x0 $y0 $x1 $y1] false
    }
}

set moved 0
set nets 0
foreach net $trunk {
    set changes {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $low} continue
        set box [$guide getBox]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set along [expr {$horizontal ? [$box dx] : [$box dy]}]
        set across [expr {$horizontal ? [$box dy] : [$box dx]}]
        if {$along <= $across * 3 / 2} continue
        lappend changes [list $guide $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $horizontal $across]
    }
    if {![llength $changes]} continue
    incr nets
    foreach change $changes {
        lassign $change guide layer x0 y0 x1 y1 horizontal size
        odb::dbGuide_destroy $guide
        set target [range_layer [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]]
        odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] false
        if {$horizontal} {
            end_stack $net $layer $x0 $y0 [expr {$x0 + $size}] $y1
            end_stack $net $layer [expr {$x1 - $size}] $y0 $x1 $y1
        } else {
            end_stack $net $layer $x0 $y0 $x1 [expr {$y0 + $size}]
            end_stack $net $layer $x0 [expr {$y1 - $size}] $x1 $y1
        }
        incr moved
    }
}
puts "clock_guides: $moved guides of $nets trunk nets moved to $::env(WRF_CLOCK_LAYERS)"
