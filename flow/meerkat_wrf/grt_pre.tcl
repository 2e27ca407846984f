# ----------------------------------------------------------------------------
# grt_pre.tcl  Layers of the top's global router
# ----------------------------------------------------------------------------

# The top's PRE_GLOBAL_ROUTE_TCL: the clock layers and rules of route.tcl,
# then the top's own layer settings below. grt_repair.tcl sources it again
# before its global route, so that both routes see the same layers.
source $::env(WRF_FLOW)/route.tcl

# Layer adjustments
#
# The platform gives every routing layer a flat adjustment of 0.25. At the
# top, M6 and M7 are the only layers over the banks and M7 the only one over
# the partitions; they carry few pins, and run 22's global route overflowed
# on them alone (238 and 281 of 565 tracks), so that nets were led round on
# the lower layers: pred_data[7] took 123 um of M2 to its port and 343 ps of
# slew at SS. WRF_GRT_LAYER_ADJUSTMENTS (layer and fraction pairs) replaces
# the adjustment of the layers that it names, for the global router alone;
# placement keeps the platform's. On run 22's tree (trial t25, M2 0.4, M5
# 0.2, M6 and M7 0.1) the overflow after the repairs fell from 521 to 404
# tracks, the pins over their slew limit from 637 to 415 and setup from
# -35.5 to -32.3 ps.
if {[info exists ::env(WRF_GRT_LAYER_ADJUSTMENTS)] && [string trim $::env(WRF_GRT_LAYER_ADJUSTMENTS)] ne ""} {
    foreach {layer adjustment} $::env(WRF_GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    puts "grt_pre: global-route layer adjustments $::env(WRF_GRT_LAYER_ADJUSTMENTS)"
}

# Strap gaps
#
# WRF_GRT_STRAP_GAP_LAYERS names the layers whose strap pairs stand closer
# than a wire needs; the gcells that hold their gaps get no capacity
# (meerkat_wrf/strap_gaps.tcl, where the cause is given). The router keeps
# its region adjustments for the session, so they are given once in it.
if {[info exists ::env(WRF_GRT_STRAP_GAP_LAYERS)] && [string trim $::env(WRF_GRT_STRAP_GAP_LAYERS)] ne ""
    && ![info exists ::wrf_strap_gaps_given]} {
    source $::env(WRF_FLOW)/meerkat_wrf/strap_gaps.tcl
    wrf_strap_gaps $::env(WRF_GRT_STRAP_GAP_LAYERS) $::env(WRF_GRT_STRAP_GAP_MAX)
    set ::wrf_strap_gaps_given 1
}

# M7 over the partitions
#
# The global router copies a block's obstruction on the layer below the top
# routing layer onto the top layer (GlobalRouter::extendObstructions, for a
# block whose highest obstruction is one layer under the top), so with M7 as
# the top layer it took M7 over the partitions, whose view blocks M1 to M6,
# as full: no guide crossed a partition on M7 in run 22. Where
# WRF_GRT_SPARE_LAYER names the layer above the top, the global router gets
# it as its top layer with no capacity, which leaves M7 to the partitions'
# real obstructions and the straps; the top's own range comes back before
# the database is written and before detailed routing
# (wrf_grt_restore_layers, called from grt_post.tcl and grt_repair.tcl),
# since the detailed router takes its layers from it.
set ::wrf_clock_route_layers $clock_route_layers
if {[info exists ::env(WRF_GRT_SPARE_LAYER)] && $::env(WRF_GRT_SPARE_LAYER) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(WRF_GRT_SPARE_LAYER) \
        -clock $::wrf_clock_route_layers
    set_global_routing_layer_adjustment $::env(WRF_GRT_SPARE_LAYER) 1.0
    puts "grt_pre: signal layers $::env(MIN_ROUTING_LAYER)-$::env(WRF_GRT_SPARE_LAYER) for the global router, $::env(WRF_GRT_SPARE_LAYER) without capacity"
}

proc wrf_grt_restore_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::wrf_clock_route_layers
    puts "grt_pre: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) again"
}
