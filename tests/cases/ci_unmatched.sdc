# ----------------------------------------------------------------------------
# ci_unmatched.sdc  Partition constraints with a port that does not exist
# ----------------------------------------------------------------------------

source $::env(WRF_CONSTRAINTS)/wrf_filter.sdc
set_input_delay -clock clk_core -max 100 [get_ports row_parity]
