# ----------------------------------------------------------------------------
# grt_post.tcl  Reports after the top's global routing
# ----------------------------------------------------------------------------

set ::env(WRF_ARRIVALS_STAGE) 5_1_grt
source $::env(WRF_FLOW)/clock_arrivals.tcl
