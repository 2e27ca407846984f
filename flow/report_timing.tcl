# ----------------------------------------------------------------------------
# report_timing.tcl  Slow-corner timing of a stage database
# ----------------------------------------------------------------------------

# flow.mk runs this without CORNERS, so that the session holds the SS views
# alone and the committed SDC applies its SS derates.
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(WRF_TIMING_STAGE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing_ss.rpt
utl::teeFileBegin $report
puts "stage $stage, corner SS, derates from [file tail $::env(WRF_CONSTRAINTS)]/wrf_derate.tcl"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1
utl::teeFileEnd
