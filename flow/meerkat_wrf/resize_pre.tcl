# ----------------------------------------------------------------------------
# resize_pre.tcl  Ports held by case analysis, freed for the placement repair
# ----------------------------------------------------------------------------

# The flow's SDC holds test_mode at 0 (constraints/meerkat_wrf.sdc, test
# mode), and the placement stage's port buffering and design repair leave a
# constant net alone. The port's one net runs to the four partitions across
# the die, and in run 16 it reached their test_mode pins with a 1.228 ns
# slew at SS. Each port in WRF_REPAIR_HELD_PORTS is freed for the stage's
# repair here and held again after it (resize_post.tcl). Its paths keep the
# flow's bound from the shift window.
foreach port $::env(WRF_REPAIR_HELD_PORTS) {
    unset_case_analysis [get_ports $port]
    puts "resize_pre: $port freed from case analysis for repair_design"
}

# scan_en's buffer tree (meerkat_wrf/scan_en_tree.tcl), before the stage's
# repair, which then adds repeaters on its long upper wires
source $::env(WRF_FLOW)/meerkat_wrf/scan_en_tree.tcl
wrf_scan_en_tree $::env(WRF_SCAN_EN_PORT) $::env(WRF_SCAN_EN_TREE)
