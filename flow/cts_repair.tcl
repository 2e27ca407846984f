# ----------------------------------------------------------------------------
# cts_repair.tcl  Macro clock pins, port budgets and repair after CTS
# ----------------------------------------------------------------------------

# Macro clock pins
#
# Each pin taken off in cts_setup.tcl joins the leaf net of the nearest
# register that shared its net, so that the macro is clocked with the
# registers around it.
set block [ord::get_db_block]
foreach entry $::wrf_detached {
    lassign $entry iterm registers
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach register $registers {
        lassign [[$register getInst] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    set net [$nearest getNet]
    $iterm connect $net
    puts [format "cts_repair: %s/%s joins %s beside %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [[$nearest getInst] getName]]
}

# Input registers
#
# A register that captures an input port directly needs hold delay for the
# clock tree's derate spread, which then costs three times as much at SS and
# breaks the input budget. Each leaf net that clocks mostly such registers is
# therefore driven from one level higher in the tree, which advances its
# registers by one buffer delay.
proc port_driven {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

set advanced 0
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[port_driven [$data getNet]]} {
        dict incr leaf_nets [[$clock getNet] getName]
    }
}
dict for {name count} $leaf_nets {
    set net [$block findNet $name]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    set leaf [tree_driver $net]
    if {$leaf eq "" || 2 * $count < $registers} continue
    set parent [tree_driver [[$leaf findITerm A] getNet]]
    if {$parent eq ""} continue
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    incr advanced
    puts [format "cts_repair: %s (%d of %d registers at input ports) advanced past %s" \
        $name $count $registers [$parent getName]]
}
puts "cts_repair: $advanced leaf nets advanced"

# Slow clock nets split (flow/clock_split.tcl), where WRF_CLOCK_SPLIT_SLEW
# gives the limit on the placement estimate at the slow corner. It comes
# before the hold repair, which then sees the final tree.
if {[info exists ::env(WRF_CLOCK_SPLIT_SLEW)] && $::env(WRF_CLOCK_SPLIT_SLEW) ne ""} {
    source $::env(WRF_FLOW)/clock_split.tcl
    set ::wrf_clock_split_move [expr {[info exists ::env(WRF_CLOCK_SPLIT_MOVE)] ? $::env(WRF_CLOCK_SPLIT_MOVE) : 0}]
    set rounds [expr {[info exists ::env(WRF_CLOCK_SPLIT_ROUNDS)] ? $::env(WRF_CLOCK_SPLIT_ROUNDS) : 1}]
    puts "cts_repair: [wrf_clock_split $::env(WRF_CLOCK_SPLIT_SLEW) $rounds] clock nets split"
    detailed_placement
}

# Scan chains in leaf clock order
source $::env(WRF_FLOW)/scan_reorder.tcl

# Constraints with the tree
#
# The SDC is read again with the tree in place, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(WRF_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period

# Hold repair in a call of its own
#
# Where WRF_HOLD_CELLS names lib cells (the kit's delay cells, which the
# platform keeps from use), they are free for this call alone, so that the
# repair chooses among them and the plain buffers for its best delay for the
# area. The call's hold buffers are counted by master afterwards.
proc wrf_repair_hold {} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set freed {}
    if {[info exists ::env(WRF_HOLD_CELLS)] && $::env(WRF_HOLD_CELLS) ne ""} {
        set freed [get_lib_cells $::env(WRF_HOLD_CELLS)]
        if {[llength $freed] == 0} {
            error "cts_repair.tcl: WRF_HOLD_CELLS ($::env(WRF_HOLD_CELLS)) matches no lib cell"
        }
        unset_dont_use $freed
    }
    # A sweep that backs out a buffer for setup's sake restarts the call's
    # buffer count, which can end its loop early, so the call is repeated
    # while it adds cells.
    set rounds [expr {[info exists ::env(WRF_HOLD_ROUNDS)] ? $::env(WRF_HOLD_ROUNDS) : 4}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set count [llength [$block getInsts]]
        repair_timing_helper -hold -max_passes 1000000
        set added [expr {[llength [$block getInsts]] - $count}]
        puts "cts_repair: hold round $round added $added cells"
        if {$added == 0} break
    }
    if {[llength $freed] > 0} {
        set_dont_use $freed
    }
    set masters {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict incr masters [[$inst getMaster] getName]
        }
    }
    dict for {master count} $masters {
        puts [format "cts_repair: hold repair added %5d of %s" $count $master]
    }
}

# Repair
#
# Where WRF_REPAIR_MAX_PASSES is given, setup repair stops after that many
# passes, for a level whose timing is still far from met.
set repair_limits {}
if {[info exists ::env(WRF_REPAIR_MAX_PASSES)]} {
    set repair_limits [list -max_passes $::env(WRF_REPAIR_MAX_PASSES)]
}
# On the partition's rebuilt placement repair_design crashed here twice
# (signal 11 in findFlatDbNet, after about 23,000 of 35,000 drivers), at slew
# margins of 25% and 15%. Where WRF_CTS_REPAIR_DESIGN is 0 it is left to the
# global routing stage, which repairs in a session of its own.
if {![info exists ::env(WRF_CTS_REPAIR_DESIGN)] || $::env(WRF_CTS_REPAIR_DESIGN)} {
    repair_design_helper
}
set hold_cells [expr {[info exists ::env(WRF_HOLD_CELLS)] && $::env(WRF_HOLD_CELLS) ne ""}]
if {$repair_limits eq "" && !$hold_cells} {
    repair_timing_helper
} else {
    # repair_timing counts -max_passes per endpoint in its hold loop, so a
    # limit meant for setup ended the hold repair after its first sweep: one
    # buffer at most for each of 5,060 endpoints, and -151 ps left at the
    # tree stage of run 15. Setup is repaired with the limit, and hold
    # after it in a call of its own, with as many sweeps as make progress.
    repair_timing_helper -setup {*}$repair_limits
    wrf_repair_hold
}

# Slew after the timing repair
#
# The setup repair removes buffers on paths that it speeds up. In run 17 it
# took out the buffer beside u_filter3's scan input, and its upstream buffer
# then drove 275 um (0.70 ns of slew once routed), so the design is repaired
# for slew and capacitance once more.
if {![info exists ::env(WRF_CTS_REPAIR_DESIGN)] || $::env(WRF_CTS_REPAIR_DESIGN)} {
    repair_design_helper
}
detailed_placement

# Clock port buffer
#
# The tree's root buffer stands at the sinks' centre, far from the clock
# port, so the port's outside driver would drive that whole wire. A buffer of
# the tree's own cell is put at each clock port named in WRF_CLOCK_PORT_BUFFER,
# and it drives the root net. It goes in after the repairs, because
# repair_design crashed (signal 11 in findFlatDbNet) on a port net that
# insert_buffer had changed.
if {[info exists ::env(WRF_CLOCK_PORT_BUFFER)]} {
    estimate_parasitics -placement
    set dbu [$block getDbUnitsPerMicron]
    foreach name $::env(WRF_CLOCK_PORT_BUFFER) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "cts_repair.tcl: no clock port $name"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net $name -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
            -location [list $x $y] -buffer_name ${name}_port_buf -net_name ${name}_root
        set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
        if {[llength $loads] != 1} {
            error "cts_repair.tcl: clock port $name drives [llength $loads] cells after insert_buffer"
        }
        set buffer [lindex $loads 0]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts [format "cts_repair: %s at (%.2f, %.2f) drives the clock tree of %s" [$buffer getName] $x $y $name]
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
