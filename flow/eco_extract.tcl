# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ----------------------------------------------------------------------------

# The extraction runs in a session of its own and only its SPEF is kept:
# OpenRCX rewrites the wires that it extracts, and a database written after
# it streamed a GDS with 8 M2 shapes short of the database (sign-off lvs on
# the partition, run 14). The ECO's swaps change no wire, so the one SPEF
# serves eco.tcl and eco_hold.tcl. One set of RC rules serves both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# WRF_ECO_BASE names the routed database that the stage starts from: the
# detailed router's, or eco_repair.tcl's where that stage repaired.
set eco_base [expr {[info exists ::env(WRF_ECO_BASE)] ? $::env(WRF_ECO_BASE) : "5_3_route_pre_eco"}]
read_db $::env(RESULTS_DIR)/$eco_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
