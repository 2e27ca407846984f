# ----------------------------------------------------------------------------
# write_views.tcl  Partition abstract for one corner
# ----------------------------------------------------------------------------

# flow.mk runs this once for each corner, because with several corners loaded
# the fast view gets the slow clock-to-output. The committed SDC is read
# afresh, so that each view carries its own corner's derates.
source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(WRF_VIEW_STAGE)
set corner $::env(WRF_VIEW_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wrf_filter_$corner $::env(RESULTS_DIR)/wrf_filter_$corner.lib

# The LEF gets SYMMETRY X Y, which write_abstract_lef leaves out, so that the
# top may mirror its copies.
set lef $::env(RESULTS_DIR)/wrf_filter.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts -nonewline $file [regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;"]
close $file
