# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold at the fast corner after the ECO's swaps
# ----------------------------------------------------------------------------

# A session of its own at the fast corner, with its derates and the
# parasitics that eco_extract.tcl wrote. Every endpoint on a path that the ECO changed must keep its
# hold slack at WRF_ECO_HOLD_TARGET (ps) or more, and the stage fails
# otherwise. The endpoints are the setup endpoints named in eco_swaps.txt and
# the fanout endpoints of each swapped cell.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The constraints of the functional mode, with the clock port's driver
set ::SIGNOFF_MODE func
source $::env(WRF_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

set swaps_file $::env(REPORTS_DIR)/eco_swaps.txt
if {![file exists $swaps_file]} {
    error "eco_hold.tcl: no $swaps_file"
}
# A cell swapped twice is listed twice; its last line gives its cell.
set file [open $swaps_file]
set final {}
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 4} {
        error "eco_hold.tcl: unparsed line in $swaps_file: $line"
    }
    dict set final [lindex $line 0] [lindex $line 2]
}
close $file
set cells {}
dict for {name master} $final {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "eco_hold.tcl: no single instance $name in the ECO database"
    }
    set found [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {$found ne $master} {
        error "eco_hold.tcl: $name is $found in the ECO database, not $master"
    }
    lappend cells $cell
}

set target $::env(WRF_ECO_HOLD_TARGET)
set worst ""
set misses 0
foreach cell $cells {
    foreach path_end [find_timing_paths -path_delay min -through $cell \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $path_end endpoint]]
        }
        if {$slack < $target} {
            incr misses
            puts [format "eco_hold: %s through %s: hold slack %.1f ps, below %s ps" \
                [get_full_name [get_property $path_end endpoint]] [get_full_name $cell] $slack $target]
        }
    }
}
if {[llength $cells] == 0} {
    puts "eco_hold: PASS, no swaps to check"
} elseif {$worst eq ""} {
    error "eco_hold.tcl: no hold path found through the [llength $cells] swapped cells"
} elseif {$misses} {
    error "eco_hold.tcl: $misses hold paths through swapped cells below $target ps"
} else {
    puts [format "eco_hold: PASS, %d swapped cells, worst hold slack through them %.1f ps at %s" \
        [llength $cells] $worst $worst_end]
}
