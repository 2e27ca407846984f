# ----------------------------------------------------------------------------
# route.tcl  Clock layers before global routing
# ----------------------------------------------------------------------------

# Clock layers
#
# The global router gives the clock range to clock nets that drive no
# register, which are the nets above the last buffer level. Leaf nets keep
# the signal layers. A level may route those nets on a wider range than its
# clock-layer rule (WRF_CLOCK_ROUTE_LAYERS); the clock-layer check still
# holds it to WRF_CLOCK_LAYERS.
if {[info exists ::env(WRF_CLOCK_ROUTE_LAYERS)] && $::env(WRF_CLOCK_ROUTE_LAYERS) ne ""} {
    set clock_route_layers $::env(WRF_CLOCK_ROUTE_LAYERS)
} else {
    set clock_route_layers $::env(WRF_CLOCK_LAYERS)
}
puts "route.tcl: clock nets above the last buffer level on $clock_route_layers"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $clock_route_layers

# Final buffers' nets to clock gates, as leaf nets
source $::env(WRF_FLOW)/clock_leaves.tcl

# Slew margin of the stage's repair, where the level gives one of its own
if {[info exists ::env(WRF_GRT_SLEW_MARGIN)] && $::env(WRF_GRT_SLEW_MARGIN) ne ""} {
    set ::env(SLEW_MARGIN) $::env(WRF_GRT_SLEW_MARGIN)
    puts "route.tcl: slew margin $::env(SLEW_MARGIN)% in the global route's repair"
}


# Clock non-default rules
#
# Where WRF_CLOCK_NDR is 0, the tree's non-default rules (double spacing on
# its upper nets) are taken off before global routing. At the top, with
# overflow left after its extra iterations, the global router dropped the
# rule from one clock net at a time and ran its 15 iterations again for each
# (GRT-0273), three rounds in 40 minutes before the run was stopped (run 15).
if {[info exists ::env(WRF_CLOCK_NDR)] && !$::env(WRF_CLOCK_NDR)} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "route.tcl: non-default rules taken off $cleared nets"
}

# Congestion left to the detailed router
#
# Where WRF_GRT_ALLOW_CONGESTION is 1, every global_route call of the stage
# gets -allow_congestion, the incremental ones after the repairs too: the
# stage's own arguments reach only its first call, and its last incremental
# call stopped the top with GRT-0116 (run 15). The call that starts an
# incremental pair gets it as well.
if {[info exists ::env(WRF_GRT_ALLOW_CONGESTION)] && $::env(WRF_GRT_ALLOW_CONGESTION)
    && [info commands ::wrf_global_route] eq ""} {
    rename ::global_route ::wrf_global_route
    proc ::global_route {args} {
        # With no repair and no power recovery the stage changes nothing
        # between its incremental calls, and after an incremental pair with
        # -allow_congestion the parasitics estimate found no routes
        # (EST-0005, run 15): the pair is skipped.
        if {("-start_incremental" in $args || "-end_incremental" in $args)
            && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
            puts "route.tcl: global_route $args skipped, nothing changed"
            return
        }
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::wrf_global_route {*}$args]
    }
    puts "route.tcl: global routing allows congestion in every call"
}
