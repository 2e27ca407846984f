# ----------------------------------------------------------------------------
# floorplan.tcl  Filter partition floorplan additions
# ----------------------------------------------------------------------------

# Constants and scan flops
source $::env(WRF_FLOW)/constants.tcl
source $::env(WRF_FLOW)/scan_swap.tcl
