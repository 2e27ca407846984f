# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold at the fast corner after the ECO's swaps
# ----------------------------------------------------------------------------

# A session of its own at the fast corner, with its derates and the
# parasitics that eco_extract.tcl wrote. No endpoint may be lowered by the
# swaps to a hold slack below WRF_ECO_HOLD_TARGET (ps); the stage fails
# otherwise.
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
set first {}
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 4} {
        error "eco_hold.tcl: unparsed line in $swaps_file: $line"
    }
    dict set final [lindex $line 0] [lindex $line 2]
    if {![dict exists $first [lindex $line 0]]} {
        dict set first [lindex $line 0] [lindex $line 1]
    }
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

# Hold slack with the swaps, at every endpoint below the target
#
# One search over the whole design gives the endpoints below the target. The
# swaps are then undone in this session (the twins share their outline and
# pins, so nothing else changes) and each of those endpoints is timed again.
# An endpoint is the ECO's miss where the swaps lowered its slack and left it
# below the target. Endpoints that were below the target before the swaps
# and that the swaps did not lower are counted apart: they are the routed
# database's own misses, which the sign-off run judges.
proc hold_slack {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        error "eco_hold.tcl: no hold slack at [get_full_name $pin]"
    }
    return $slack
}
set after {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path_end endpoint]
    dict set after [get_full_name $pin] [get_property $path_end slack]
}
puts "eco_hold: [dict size $after] endpoints below $target ps with the [llength $cells] swapped cells"
set undone 0
dict for {name master} $final {
    replace_cell [get_cells $name] [dict get $first $name]
    incr undone
}

set misses 0
set own 0
set worst ""
dict for {name slack} $after {
    set slack_before [hold_slack $name]
    if {$slack < $slack_before - 0.05} {
        incr misses
        puts [format "eco_hold: %s hold slack %.1f ps after the swaps, %.1f ps before, below %s ps" \
            $name $slack $slack_before $target]
    } else {
        incr own
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $name
    }
}
if {$own} {
    puts "eco_hold: $own endpoints below $target ps that the swaps did not lower (the routed database's own)"
}
if {[llength $cells] == 0} {
    puts "eco_hold: PASS, no swaps to check"
} elseif {$undone != [dict size $final]} {
    error "eco_hold.tcl: undid $undone of [dict size $final] swaps"
} elseif {$misses} {
    error "eco_hold.tcl: $misses endpoints lowered below $target ps by the swaps"
} else {
    puts [format "eco_hold: PASS, %d swapped cells lower no endpoint below %s ps%s" \
        [llength $cells] $target [expr {$worst eq "" ? "" : [format "; worst hold slack %.1f ps at %s" $worst $worst_end]}]]
}
