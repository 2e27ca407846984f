# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database by threshold-voltage swaps
# ----------------------------------------------------------------------------

# flow.mk runs this stage on the routed database (5_3_route_pre_eco.odb, the
# detailed router's) before the final stage. It works at the slow corner with extracted parasitics and
# changes only a cell's threshold voltage: the ASAP7 cells of one function
# and size have the same outline and pins at every threshold voltage, so the
# routing stays as it is and no cell moves.
#
#   Setup   On the worst path to each endpoint whose setup slack is below
#           WRF_ECO_SETUP_TARGET (ps), every combinational cell that has a
#           faster twin takes it (RVT to LVT to SLVT), path by path, until
#           the endpoint reaches the target or no cell is left to swap.
#   Slew    The driver of each pin whose slew is above the limit less
#           WRF_ECO_SLEW_MARGIN (%) takes its faster twin.
#
# The swaps speed up paths at every corner, so eco_hold.tcl then checks hold
# at the fast corner in a session of its own and fails the stage on a miss.
# Both read the parasitics that eco_extract.tcl wrote.
# The list of swaps is written to reports/eco_swaps.txt.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# WRF_ECO_BASE names the routed database that the stage starts from: the
# detailed router's, or eco_repair.tcl's where that stage repaired.
set eco_base [expr {[info exists ::env(WRF_ECO_BASE)] ? $::env(WRF_ECO_BASE) : "5_3_route_pre_eco"}]
read_db $::env(RESULTS_DIR)/$eco_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The constraints of the functional mode, with the clock port's driver
set ::SIGNOFF_MODE func
source $::env(WRF_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

set setup_target $::env(WRF_ECO_SETUP_TARGET)
set slew_margin  [expr {$::env(WRF_ECO_SLEW_MARGIN) / 100.0}]
set swaps {}

# The faster twin of a cell, or "" when it has none
proc faster_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
        return ""
    }
    set twin [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# inst_obj is the timer's instance. The swap list names it by its full name.
proc swap_cell {inst_obj reason} {
    global swaps
    set inst [sta::sta_to_db_inst $inst_obj]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    # Cells of the clock network keep their cells: the tree's hold repair
    # was made on them, and a faster clock buffer moves the launch of every
    # register below it. In run 16 the slew swaps took 23 clock buffers to
    # their faster twins, and the hold check then found endpoints lowered
    # with no swapped cell on their data paths.
    foreach pin [get_pins -of_objects $inst_obj -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
            return 0
        }
    }
    set twin [faster_twin [$master getName]]
    if {$twin eq ""} {
        return 0
    }
    replace_cell $inst_obj $twin
    lappend swaps [list [get_full_name $inst_obj] [$master getName] $twin $reason]
    return 1
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set worst_before [sta::worst_slack -max]
set failing [find_timing_paths -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $setup_target]
set endpoints {}
foreach path_end $failing {
    lappend endpoints [get_property $path_end endpoint]
}
puts "eco: [llength $endpoints] endpoints below the setup target of $::env(WRF_ECO_SETUP_TARGET) ps, worst [format %.1f $worst_before] ps"

set unmet {}
foreach endpoint $endpoints {
    for {set round 0} {$round < 4} {incr round} {
        set path_end [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $setup_target} {
            break
        }
        set swapped 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            incr swapped [swap_cell [get_cells -of_objects $pin] "setup [get_full_name $endpoint]"]
        }
        if {!$swapped} {
            break
        }
    }
    set slack [get_property $endpoint slack_max]
    if {$slack < $setup_target} {
        lappend unmet [format "%s %.1f ps" [get_full_name $endpoint] $slack]
    }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The limit less the margin, as the design's own limit on every pin, and the
# driver of each pin over it. A port's driver is found through its net.
set limit [expr {$::env(WRF_ECO_SLEW_LIMIT) * (1.0 - $slew_margin)}]
set_max_transition $limit [current_design]

# The violators come from the timer's own report, read back line by line.
proc slew_violators {} {
    set report $::env(REPORTS_DIR)/eco_slew.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set names {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line]
            || [string match ---* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            close $file
            error "eco.tcl: unparsed line in $report: $line"
        }
        lappend names $name
    }
    close $file
    return [lsort -unique $names]
}

# The driving instance of a pin or port named in the report, or "" for an
# input port. A port's net has the port's name.
proc driver_of {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        if {[get_property $port direction] eq "input"} {
            return ""
        }
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq ""} {
        error "eco.tcl: no net at $name"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [get_cells -of_objects $pin]
        }
    }
    return ""
}

set slew_before [slew_violators]
puts "eco: [llength $slew_before] pins over [format %.1f $limit] ps"
foreach pin_name $slew_before {
    set driver [driver_of $pin_name]
    if {$driver ne ""} {
        swap_cell $driver "slew $pin_name"
    }
}
set slew_unmet [slew_violators]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set file [open $::env(REPORTS_DIR)/eco_swaps.txt w]
puts $file "# Threshold-voltage swaps of the ECO stage (flow/eco.tcl): instance, cell before, cell after, reason"
foreach swap $swaps {
    puts $file [join $swap "  "]
}
close $file

set worst_after [sta::worst_slack -max]
puts [format "eco: %d swaps; worst setup slack %.1f ps before, %.1f ps after" \
    [llength $swaps] $worst_before $worst_after]
foreach miss $unmet {
    puts "eco: setup target not reached at $miss"
}
foreach pin_name $slew_unmet {
    puts "eco: slew still over [format %.1f $limit] ps at $pin_name"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
