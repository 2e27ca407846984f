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
report_tns
