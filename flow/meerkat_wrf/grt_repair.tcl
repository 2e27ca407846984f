# ----------------------------------------------------------------------------
# grt_repair.tcl  Repair on the top's global routes, before detailed routing
# ----------------------------------------------------------------------------

# The detailed-route stage sources this on the global route's database,
# in a session of its own. Within the global-route stage each buffered net
# was routed again at once, and repair_design had not finished its first
# pass after 10 minutes (trial t20c). The nets that the repairs change are
# routed again in one global route after them.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# The stage's constraints are those that the tree stage wrote, whose port
# delays count from the register nearest the mean clock arrival as the
# tree's estimate gave it. The SDC is read again on the global routes, so
# that the repairs count them from the register that the global routes put
# nearest the mean, as sign-off does on the routed layout (the ECO reads it
# again on the routed database too).
set ::clock_tree_built 1
source $::env(WRF_SDC_FILE)
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "grt_repair: port delays count from [lindex [split $name ,] 0] at [lindex [split $name ,] 1]"
}

# Clock nets split and port registers balanced on the global routes
#
# Each clock net whose slowest load reads over WRF_CLOCK_SPLIT_GRT_SLEW ps
# on the global routes at SS is split as in the tree stage
# (flow/clock_split.tcl), in up to WRF_CLOCK_SPLIT_GRT_ROUNDS rounds, each
# on a new estimate, so that a net that gained a load is judged again. The
# registers on port paths are then brought within WRF_PORT_BALANCE_TARGET ps
# of their clock's mean arrival (meerkat_wrf/port_balance.tcl). Both are
# judged here, since the tree stage's placement estimate times the clock
# wires far slower than their routes on M6-M7. The repairs below then see
# the final tree, and the global route after them routes the new nets.
proc wrf_grt_repair_retime {} {
    sta::network_changed
    # The timer's constraints went with the change, the input delays with
    # reference pins among them, so their record in /opt/signoff/sdc.tcl,
    # which refuses a second such delay on a port, is emptied too.
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    set ::clock_tree_built 1
    source $::env(WRF_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
#
# Each round's splits are routed globally before the next round judges the
# nets: a split hangs a copy of a net's driver on the net above, whose
# stored route does not reach the copy, so that the estimate of the net
# above missed its new branch. On run 28 the copy of ``clk_core_branch_1``
# stood 198 um from the port's trunk buffer, and its input read 206.9 ps at
# SS once routed. A clock buffer that then stands more than
# WRF_GRT_REPEATER_REACH um from the buffer that drives it gets repeaters of
# WRF_TRUNK_CELL, one per WRF_TRUNK_PITCH, as in the tree stage
# (meerkat_wrf/cts.tcl); a copy on a net that the port drives cannot be
# split again. On run 29's tree (trial t29c) the global routes after the
# split and balance read 69 clock pins over 60 ps at SS (worst 236.3 ps)
# without both, and 5 (worst 77.9 ps) with them.
set wrf_groute [expr {[info commands ::wrf_global_route] ne "" ? "::wrf_global_route" : "global_route"}]
if {[info exists ::env(WRF_CLOCK_SPLIT_GRT_SLEW)] && $::env(WRF_CLOCK_SPLIT_GRT_SLEW) ne ""} {
    source $::env(WRF_FLOW)/clock_split.tcl
    set ::wrf_clock_split_parasitics none
    set ::wrf_clock_split_check 0
    set rounds [expr {[info exists ::env(WRF_CLOCK_SPLIT_GRT_ROUNDS)] ? $::env(WRF_CLOCK_SPLIT_GRT_ROUNDS) : 1}]
    for {set round 1} {$round <= $rounds} {incr round} {
        $wrf_groute -start_incremental -allow_congestion
        set split [wrf_clock_split $::env(WRF_CLOCK_SPLIT_GRT_SLEW) 1]
        puts "grt_repair: round $round, $split clock nets split on the global routes"
        detailed_placement
        $wrf_groute -end_incremental -allow_congestion
        wrf_grt_repair_retime
        if {!$split} break
    }
    if {[info exists ::env(WRF_GRT_REPEATER_REACH)] && $::env(WRF_GRT_REPEATER_REACH) ne ""} {
        source $::env(WRF_FLOW)/meerkat_wrf/grt_repeaters.tcl
        $wrf_groute -start_incremental -allow_congestion
        set repeaters [wrf_grt_repeaters $::env(WRF_GRT_REPEATER_REACH)]
        detailed_placement
        $wrf_groute -end_incremental -allow_congestion
        wrf_grt_repair_retime
        puts "grt_repair: $repeaters repeaters on long clock nets"
    }
}
if {[info exists ::env(WRF_PORT_BALANCE_TARGET)] && $::env(WRF_PORT_BALANCE_TARGET) ne ""} {
    source $::env(WRF_FLOW)/meerkat_wrf/port_balance.tcl
    set ::wrf_port_balance_estimates {-placement -global_routing}
    foreach clock $::env(WRF_PORT_BALANCE_CLOCKS) {
        puts "grt_repair: [wrf_port_balance $clock $::env(WRF_PORT_BALANCE_TARGET) $::env(WRF_PORT_BALANCE_ROUNDS)] port register clock pins of $clock moved"
    }
    detailed_placement
    wrf_grt_repair_retime
}

# Global route of the changed tree
#
# Legalising the new buffers moved cells off their global routes, and
# repair_design stops on a net whose route no longer reaches a pin
# (RSZ-0074), so the design is routed again before the repairs.
if {[info exists split] || [info exists ::env(WRF_PORT_BALANCE_TARGET)] && $::env(WRF_PORT_BALANCE_TARGET) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    if {[info commands wrf_grt_restore_layers] ne ""} { wrf_grt_restore_layers }
    wrf_grt_repair_retime
}
puts "grt_repair: [sta::max_slew_violation_count] pins over their slew limit before the repair"
report_worst_slack -max
report_worst_slack -min

# Slew
repair_design -slew_margin $::env(WRF_GRT_SLEW_MARGIN) -cap_margin $::env(WRF_GRT_SLEW_MARGIN)

# Setup
#
# The slew repair's buffers lengthened paths, and setup at the global route
# went from -68.5 ps to -122.1 ps (trial t20d), so setup is repaired after
# it, with the tree stage's pass limit.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(WRF_REPAIR_MAX_PASSES) -verbose

# Hold cells beyond need (meerkat_wrf/hold_trim.tcl), before the hold repair
# below puts cells back where the global routes need them
source $::env(WRF_FLOW)/meerkat_wrf/hold_trim.tcl
wrf_hold_trim $::env(HOLD_SLACK_MARGIN) grt_repair

# Hold, with the kit's delay cells freed for this call alone
set hold_cells [get_lib_cells $::env(WRF_HOLD_CELLS)]
if {![llength $hold_cells]} {
    error "grt_repair.tcl: WRF_HOLD_CELLS ($::env(WRF_HOLD_CELLS)) matches no lib cell"
}
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1000000 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement

# Global route again, with the stage's layers and rules
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# The top's own signal layers again before detailed routing (grt_pre.tcl)
if {[info commands wrf_grt_restore_layers] ne ""} { wrf_grt_restore_layers }
estimate_parasitics -global_routing
puts "grt_repair: [sta::max_slew_violation_count] pins over their slew limit after the repair"
report_worst_slack -max
report_worst_slack -min

# The repairs again, on the repaired design's own global routes
#
# The repairs above time each net that they make or change without its
# route ("Missing route to pin", EST-0026, on 1,000 pins and more in run
# 25), so that their slew repair left 539 pins over the limit once the global
# route had routed them (run 25). They run again on the routes of the
# repaired design, and the nets that they change are routed again
# incrementally, so that each repair sees the others' routes. On run 25's
# global route the slew repair alone took the pins over the limit from 539
# to 149 and setup from -11.1 to -103.5 ps, -87.3 ps off that run's scan_en
# chain (trial t26a), so setup and hold are repaired after it. The stage's
# global_route skips an incremental pair (route.tcl), so the router's own
# command is called.
$wrf_groute -start_incremental -allow_congestion
repair_design -slew_margin $::env(WRF_GRT_SLEW_MARGIN) -cap_margin $::env(WRF_GRT_SLEW_MARGIN)
puts "grt_repair: [sta::max_slew_violation_count] pins over their slew limit after the second slew repair"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(WRF_REPAIR_MAX_PASSES) -verbose
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1000000 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement
$wrf_groute -end_incremental -allow_congestion
if {[info commands wrf_grt_restore_layers] ne ""} { wrf_grt_restore_layers }
estimate_parasitics -global_routing
puts "grt_repair: [sta::max_slew_violation_count] pins over their slew limit after the second repairs"
report_worst_slack -max
report_worst_slack -min
report_tns

# Trunk nets' guides lifted to the clock layers (clock_guides.tcl), as the
# partition's are: the global router left 385 shapes of 64 trunk nets below
# M6 before the ECO of run 25, up to 56 um long on M5, and the detailed
# router follows its guides.
source $::env(WRF_FLOW)/clock_guides.tcl
