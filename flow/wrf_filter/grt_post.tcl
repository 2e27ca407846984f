# ----------------------------------------------------------------------------
# grt_post.tcl  Clock split, slew repair and clock guides after global routing
# ----------------------------------------------------------------------------

# Clock nets split on the global routes
#
# The tree stage splits the clock nets that its estimate finds slow
# (flow/clock_split.tcl). The global route detours some clock nets in the
# crowded middle of the partition, and a net of eight registers within
# 26 um was routed 93 um long. Each clock net whose slowest load reads
# over WRF_CLOCK_SPLIT_GRT_SLEW ps on the global routes at SS is split in
# the same way, and hold is repaired again, since the registers behind a
# split net are clocked earlier.
if {[info exists ::env(WRF_CLOCK_SPLIT_GRT_SLEW)] && $::env(WRF_CLOCK_SPLIT_GRT_SLEW) ne ""} {
    source $::env(WRF_FLOW)/clock_split.tcl
    set ::wrf_clock_split_parasitics none
    set ::wrf_clock_split_check 0
    set constraints $::env(RESULTS_DIR)/5_1_grt_split.sdc
    write_sdc -no_timestamp $constraints
    estimate_parasitics -global_routing
    global_route -start_incremental
    set split [wrf_clock_split $::env(WRF_CLOCK_SPLIT_GRT_SLEW) 1]
    detailed_placement
    global_route -end_incremental
    puts "grt_post: $split clock nets split on the global routes"

    # The split's cells and nets are made in odb, outside the estimator's
    # own updates, and a global-route estimate alone leaves them pending:
    # the repair after it stops with EST-0104 (inconsistent parasitics
    # state). The timer is told that the network changed, which clears its
    # constraints, so they are read back as they stood before the split, and
    # a placement estimate takes the new nets in before the global-route one.
    sta::network_changed
    read_sdc $constraints
    if {![llength [all_clocks]]} {
        error "grt_post.tcl: no clock after reading $constraints again"
    }
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
    set hold_cells [get_lib_cells $::env(WRF_HOLD_CELLS)]
    if {![llength $hold_cells]} {
        error "grt_post.tcl: WRF_HOLD_CELLS ($::env(WRF_HOLD_CELLS)) matches no lib cell"
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1000000
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        lassign [wrf_clock_split_worst $net] worst pin
        if {$worst > $::env(WRF_CLOCK_SPLIT_GRT_SLEW)} {
            puts [format "grt_post: %s still reads %.1f ps at %s" [$net getName] $worst $pin]
        }
    }
    report_worst_slack -max
    report_worst_slack -min
}

# Second slew repair on the global routes
#
# The stage's repair times the nets that it buffers on placement estimates,
# and the incremental route then detours some of them. After it, eight
# scan-enable pins of the row buffer's clock gates read 102.4 ps at the
# global route and 92.1 ps in sign-off (run 19). The repair runs once more
# on the global routes themselves.
estimate_parasitics -global_routing
set over [sta::max_slew_violation_count]
puts "grt_post: $over pins over their slew limit after the stage's repair"
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_post: [sta::max_slew_violation_count] pins over their slew limit after the second repair"

# Clock guides
source $::env(WRF_FLOW)/clock_guides.tcl
