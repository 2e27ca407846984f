# ----------------------------------------------------------------------------
# check_clock_layers.tcl  Clock trunk layers of a routed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Allowed range
#
# CHECK_CLOCK_LAYERS gives the layers of every clock net above the last
# buffer level (M5-M6 in a partition, M6-M7 at the top). Such a net must
# still reach its pins, which lie lower, so wiring below the range is
# accepted within CHECK_PIN_REACH um of one of the net's own pins.
lassign [split $::env(CHECK_CLOCK_LAYERS) -] low_name high_name
foreach name [list $low_name $high_name] {
    if {[$tech findLayer $name] eq "NULL"} {
        puts "FAIL  clock_layers           no layer $name in the technology"
        puts "check_clock_layers: FAILED"
        exit 1
    }
}
set low  [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]
set reach_um 1.0
if {[info exists ::env(CHECK_PIN_REACH)]} {
    set reach_um $::env(CHECK_PIN_REACH)
}
set reach [expr {round($reach_um * $dbu)}]

set tree_cells {BUF* INV* CKINV* HB* ICG*}
if {[info exists ::env(CHECK_TREE_CELLS)]} {
    set tree_cells $::env(CHECK_TREE_CELLS)
}
proc is_tree_cell {master} {
    foreach pattern $::tree_cells {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}
proc is_gate {master} {
    string match ICG* [$master getName]
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# The tree is traced from each clock port through buffers, inverters and
# clock gates. A net above the final buffer level, one that drives a buffer
# or inverter and no register, macro or partition clock pin, is a trunk
# net. Every other net is a leaf net and may use any layer: the final
# buffers' nets, whether they clock registers or gates, and the gates' own
# nets. The flow hands the router the same split (flow/route.tcl).
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[info exists ::env(CHECK_CLOCK_PORTS)]} {
        if {[$bterm getName] ni $::env(CHECK_CLOCK_PORTS)} continue
    } elseif {![string match clk* [$bterm getName]]} {
        continue
    }
    lappend ports [$bterm getName]
}

set trunk {}
set leaves 0
set queue {}
foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set next {}
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![is_tree_cell $master]} {
            incr sinks
            continue
        }
        if {![is_gate $master]} {
            incr buffers
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    lappend queue {*}$next
    if {$buffers && !$sinks} {
        lappend trunk $net
    } else {
        incr leaves
    }
}

# ----------------------------------------------------------------------------
# Wiring of each trunk net
# ----------------------------------------------------------------------------
proc near_pin {pins x0 y0 x1 y1} {
    foreach box $pins {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            return 1
        }
    }
    return 0
}

set faults {}
set fault_nets {}
set unrouted {}
set longest 0.0
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }

    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }

    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getTopLayer] getRoutingLevel]
                set name [$via getName]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
                set name [[$shape getTechLayer] getName]
            }
            if {$level >= $low && $level <= $high} continue

            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$level < $low && [near_pin $pins {*}$box]} {
                if {![$shape isVia]} {
                    set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
                    set longest [expr {max($longest, $length)}]
                }
                continue
            }
            dict set fault_nets [$net getName] 1
            lappend faults [format "%s on %s at (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] $name \
                [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
if {![llength $trunk]} {
    puts "FAIL  clock_layers           no clock tree traced from ports {$ports}"
    incr failures
}
if {[llength $unrouted]} {
    puts "FAIL  clock_layers           [llength $unrouted] trunk nets have no wiring, e.g. [lindex $unrouted 0]"
    incr failures
}
if {[llength $faults]} {
    puts "FAIL  clock_layers           [llength $faults] shapes of [dict size $fault_nets] trunk nets outside $low_name-$high_name"
    foreach fault [lrange $faults 0 [expr {[info exists ::env(CHECK_LIST)] ? $::env(CHECK_LIST) - 1 : 9}]] {
        puts "      $fault"
    }
    incr failures
}
if {$failures} {
    puts "check_clock_layers: FAILED"
    exit 1
}
puts [format "PASS  clock_layers           %d trunk nets on %s-%s, lower layers only within %.2f um of a pin (longest %.2f um); %d leaf nets" \
    [llength $trunk] $low_name $high_name [expr {$reach / double($dbu)}] $longest $leaves]
puts "check_clock_layers: passed"
