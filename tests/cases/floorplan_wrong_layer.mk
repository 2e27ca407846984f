# ----------------------------------------------------------------------------
# floorplan_wrong_layer.mk  Partition settings routing on the top's M7
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
