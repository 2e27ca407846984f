# ----------------------------------------------------------------------------
# grt_post.tcl  Slew repair and clock guides after global routing
# ----------------------------------------------------------------------------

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
