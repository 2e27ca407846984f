# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold at the fast corner after the ECO's swaps
# ----------------------------------------------------------------------------

# A session of its own at the fast corner, with its derates and the
# parasitics that eco_extract.tcl wrote. No endpoint may be lowered by the
# swaps to a hold slack below WRF_ECO_HOLD_TARGET (ps).
#
# Where WRF_ECO_HOLD_REVERT gives a number of rounds, each round takes back
# the swaps on the worst hold path to every endpoint that the swaps lowered,
# appends those reversals to the swap list, and checks again; the database
# is written with the swaps that are left. The stage fails when a miss
# remains after the last round, or when a round finds no swap to take back.
# Without it (the check on a bad input, flow.mk eco-hold-bad) any miss
# fails the stage. In run 16 the top's swaps lowered 30 endpoints, so the
# stage failed and the final stage had to start from the database before
# them.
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
# The instances that can lower an endpoint's hold slack: the cells on its
# worst hold path, the other cells on that path's nets (a twin's input pins
# load its driver differently), and the clock cells ahead of the launching
# register (the slew swaps reach clock buffers, and an earlier launch
# lowers hold).
# The netlist is kept hierarchical, so the walk goes over the database's
# flat nets.
proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc clock_cells {iterm} {
    set cells {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells [sta_name $inst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} break
    }
    return $cells
}

proc hold_path_cells {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set cells {}
    foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 \
                          -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} continue
            set iterm [sta::sta_to_db_pin $point_pin]
            lappend cells [sta_name [$iterm getInst]]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    lappend cells [sta_name [$other getInst]]
                }
            }
        }
        set start [get_property $path_end startpoint]
        if {![get_property $start is_port]} {
            set clock_iterm [[sta::sta_to_db_pin $start] getInst]
            set clock_iterm [$clock_iterm findITerm CLK]
            if {$clock_iterm ne "NULL"} {
                lappend cells {*}[clock_cells $clock_iterm]
            }
        }
    }
    return [lsort -unique $cells]
}

proc set_cells {masters} {
    dict for {name master} $masters {
        replace_cell [get_cells $name] $master
    }
}

set rounds [expr {[info exists ::env(WRF_ECO_HOLD_REVERT)] ? $::env(WRF_ECO_HOLD_REVERT) : 0}]
set reverted {}
for {set round 0} {1} {incr round} {
    set after {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path_end endpoint]
        dict set after [get_full_name $pin] [get_property $path_end slack]
    }
    set kept [dict filter $final script {name master} {expr {$master ne [dict get $first $name]}}]
    puts "eco_hold: [dict size $after] endpoints below $target ps with the [dict size $kept] swapped cells"
    set_cells $first

    set misses {}
    set own 0
    set worst ""
    dict for {name slack} $after {
        set slack_before [hold_slack $name]
        if {$slack < $slack_before - 0.05} {
            lappend misses $name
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
    set_cells $final
    if {![llength $misses] || $round >= $rounds} {
        break
    }

    # Take back the swaps on the worst hold path to each miss
    set back 0
    foreach name $misses {
        foreach cell [hold_path_cells $name] {
            if {[dict exists $final $cell] && [dict get $final $cell] ne [dict get $first $cell]} {
                replace_cell [get_cells $cell] [dict get $first $cell]
                lappend reverted [list $cell [dict get $final $cell] [dict get $first $cell] "hold $name"]
                dict set final $cell [dict get $first $cell]
                incr back
            }
        }
    }
    puts "eco_hold: round [expr {$round + 1}] took back $back swaps on the paths to [llength $misses] lowered endpoints"
    # Where none of those cells was swapped, every swap is taken back, and
    # the stage's result is the database before them.
    if {!$back} {
        dict for {cell master} $final {
            if {$master ne [dict get $first $cell]} {
                replace_cell [get_cells $cell] [dict get $first $cell]
                lappend reverted [list $cell $master [dict get $first $cell] "hold: all swaps taken back"]
                dict set final $cell [dict get $first $cell]
                incr back
            }
        }
        puts "eco_hold: no swapped cell near [llength $misses] lowered endpoints; all $back swaps taken back"
    }
}

if {$own} {
    puts "eco_hold: $own endpoints below $target ps that the swaps did not lower (the routed database's own)"
}
if {[dict size $final] == 0} {
    puts "eco_hold: PASS, no swaps to check"
} elseif {[llength $misses]} {
    error "eco_hold.tcl: [llength $misses] endpoints lowered below $target ps by the swaps"
} else {
    puts [format "eco_hold: PASS, %d swapped cells lower no endpoint below %s ps%s" \
        [dict size $kept] $target [expr {$worst eq "" ? "" : [format "; worst hold slack %.1f ps at %s" $worst $worst_end]}]]
}
if {[llength $reverted]} {
    set file [open $swaps_file a]
    foreach swap $reverted {
        puts $file [join $swap "  "]
    }
    close $file
    puts "eco_hold: [llength $reverted] swaps taken back; the database is written with the rest"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
