# ----------------------------------------------------------------------------
# grt_post.tcl  Clock guides after the partition's global routing
# ----------------------------------------------------------------------------

source $::env(WRF_FLOW)/clock_guides.tcl
