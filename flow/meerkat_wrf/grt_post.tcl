# ----------------------------------------------------------------------------
# grt_post.tcl  Reports after the top's global routing
# ----------------------------------------------------------------------------

# Timing at global route
puts "grt_post: timing with the global route's parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

set ::env(WRF_ARRIVALS_STAGE) 5_1_grt
source $::env(WRF_FLOW)/clock_arrivals.tcl
