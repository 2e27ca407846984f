# ----------------------------------------------------------------------------
# eco_repair.tcl  Repair on the routed database, rerouted incrementally
# ----------------------------------------------------------------------------

# flow.mk runs this stage after the first extraction of the routed database
# (5_3_route_pre_eco.odb, 5_4_eco.spef) and before the threshold-voltage swaps
# of eco.tcl. Where the level's WRF_ECO_REPAIR names "slew", repair_design
# buffers the nets whose slew or capacitance is over the limit less
# WRF_ECO_REPAIR_SLEW_MARGIN (%); where it names "setup" or "hold",
# repair_timing works on those checks, with the kit's delay cells
# (WRF_HOLD_CELLS) freed for the hold repair alone and a margin of
# WRF_ECO_REPAIR_HOLD_MARGIN ps. All of them read the extracted parasitics
# at both corners. The new and changed cells are legalised, the wires of
# every net that touches them are taken off, and global and detailed routing
# route those nets again.
#
# Detailed routing over a finished route in a new session spends about a
# first route's time on its first iteration (65 against 78 CPU minutes on
# the partition in run 20) and leaves about a tenth of its markers (1,318
# against 13,327), so this stage costs about one detailed route.
#
# The result is 5_3_route_repaired.odb, which the swaps start from after an
# extraction of their own. Where WRF_ECO_REPAIR is empty the stage writes
# nothing.
if {![info exists ::env(WRF_ECO_REPAIR)] || [string trim $::env(WRF_ECO_REPAIR)] eq ""} {
    puts "eco_repair: WRF_ECO_REPAIR is empty, nothing repaired"
    exit
}
foreach kind $::env(WRF_ECO_REPAIR) {
    if {$kind ni {slew hold setup}} {
        error "eco_repair.tcl: WRF_ECO_REPAIR names $kind, not slew, hold or setup"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route_pre_eco.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(WRF_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The placement estimate comes first and the SPEF then replaces it on every
# routed net, so that the nets which the repairs make or change get an
# estimate of their wires. With the SPEF alone, run 22's repairs timed those
# nets without wires ("no estimated parasitics. Using wire load models",
# EST-0027; the kit has no wire-load model): the slew repair reported 211
# pins over the limit after it, and the extraction after the reroute read
# 859 pins over 82.8 ps and setup -126.0 ps, from 822 pins and -60.3 ps.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "eco_repair: before the repair"
report_worst_slack -max
report_worst_slack -min

# State before the repair: each instance's master and location
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental -allow_congestion

if {"slew" in $::env(WRF_ECO_REPAIR)} {
    set margin $::env(WRF_ECO_REPAIR_SLEW_MARGIN)
    puts "eco_repair: [sta::max_slew_violation_count] pins over their slew limit before the slew repair"
    repair_design -slew_margin $margin -cap_margin $margin
    puts "eco_repair: [sta::max_slew_violation_count] pins over their slew limit after it"
}
# The setup repair sizes and swaps cells only. Buffering, buffer removal
# and cloning rebuild a net's tree from the global routes stored with the
# routed database, whose guides need not reach every pin once the detailed
# router has run (run 24 stopped with RSZ-0074 on a net whose guide reached
# one of its three pins).
if {"setup" in $::env(WRF_ECO_REPAIR)} {
    repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
if {"hold" in $::env(WRF_ECO_REPAIR)} {
    set hold_cells [get_lib_cells $::env(WRF_HOLD_CELLS)]
    if {![llength $hold_cells]} {
        error "eco_repair.tcl: WRF_HOLD_CELLS ($::env(WRF_HOLD_CELLS)) matches no lib cell"
    }
    unset_dont_use $hold_cells
    repair_timing -hold -setup_margin 0 -hold_margin $::env(WRF_ECO_REPAIR_HOLD_MARGIN) \
        -max_passes 1000000 -verbose
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

# Nets that touch a new, moved or resized instance lose their wires
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_repair: $changed instances new, moved or resized; wires of $destroyed of [dict size $touched] nets taken off"

global_route -end_incremental -allow_congestion
set_propagated_clock [all_clocks]

# Every other signal net loses its wires too, keeping its guides. With only
# the touched nets taken off, the top's detailed route stopped two minutes
# in with DRT-1231 on a register's data pin that the repair had not touched
# (trial t21a), and a route over the kept wires costs about as much as one
# from the guides.
# Clock nets keep their wires unless the repair touched them, so that the
# reroute leaves the tree's routes, and its arrivals, as the first detailed
# route made them (trial t24).
set others 0
set clock_kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
        incr clock_kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr others
    }
}
puts "eco_repair: wires of $others further nets taken off, guides kept; $clock_kept clock nets keep their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_repair_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[info exists ::env(OR_K)]} { lappend route_args -or_k $::env(OR_K) }
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco_repair.tcl: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing with the estimate of the rerouted nets; the swaps' extraction
# follows in a session of its own.
estimate_parasitics -placement
puts "eco_repair: after the repair (placement estimate on the rerouted nets)"
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_3_route_repaired.odb
