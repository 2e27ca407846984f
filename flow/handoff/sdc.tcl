# ----------------------------------------------------------------------------
# sdc.tcl  Self-contained constraints of one level in one mode
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design  $::env(DESIGN_NAME)
set mode    $::env(WRF_RELEASE_MODE)
set out_dir $::env(WRF_RELEASE_DIR)
set work    $::env(WRF_RELEASE_WORK)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed SDC picks the mode from SIGNOFF_MODE. Its port delays count
# from the register nearest the clock's mean arrival, which it finds on the
# routed tree with the parasitics read.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(WRF_SDC_FILE)

# The derates depend on the corner, so they are left to the derate script.
unset_timing_derate
set written $work/${design}_$mode.sdc
write_sdc -no_timestamp $written

set file [open $written]
set text [read $file]
close $file

set header [string map [list @DESIGN@ $design @MODE@ $mode] {# ----------------------------------------------------------------------------
# @DESIGN@_@MODE@.sdc  Constraints of @DESIGN@, mode @MODE@
# ----------------------------------------------------------------------------
#
# Written by OpenSTA from the committed SDC with the mode set to @MODE@, on
# the routed database with its parasitics at the SS corner. It needs no
# other file. Times are in ps and loads in fF, the units of the kit's
# libraries, which the reading session must also use.
#
# The port delays are the block's budgets. They count from the clock
# arrival at a register clock pin of the final netlist (-reference_pin),
# the one nearest the mean arrival of the clock's registers, so this file
# is read with that netlist.
#
# The grade's derates are not in this file, because they depend on the
# corner. Source the release's grade_derate.tcl after it, with wrf_corner
# set to SS, FF or TT.
}]

set file [open $out_dir/${design}_$mode.sdc w]
puts -nonewline $file "$header\n$text"
close $file
