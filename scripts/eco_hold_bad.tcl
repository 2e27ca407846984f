# ----------------------------------------------------------------------------
# eco_hold_bad.tcl  A bad ECO for the ECO's hold check to fail on
# ----------------------------------------------------------------------------

# On a copy of a routed database, every combinational cell on the paths to
# the 20 endpoints of least hold slack at the fast corner takes its faster
# twin, as flow/eco.tcl does for setup. The database and the swap list are
# written under the names that flow/eco_hold.tcl reads, which must then fail
# (flow.mk, eco-hold-bad).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_route_pre_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(WRF_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

set swaps {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} continue
        set twin [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
        replace_cell $cell $twin
        lappend swaps [list [get_full_name $cell] [$master getName] $twin "bad hold"]
    }
}
if {[llength $swaps] == 0} {
    error "eco_hold_bad.tcl: no cell to swap on the 20 worst hold paths"
}
set file [open $::env(REPORTS_DIR)/eco_swaps.txt w]
puts $file "# Swaps of the bad ECO (scripts/eco_hold_bad.tcl): instance, cell before, cell after, reason"
foreach swap $swaps {
    puts $file [join $swap "  "]
}
close $file
puts "eco_hold_bad: [llength $swaps] cells swapped to their faster twins"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
