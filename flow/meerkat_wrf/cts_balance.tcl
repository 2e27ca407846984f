# ----------------------------------------------------------------------------
# cts_balance.tcl  Gated branches and partitions moved up the tree
# ----------------------------------------------------------------------------

# The tree builder hangs every clock gate and every partition on a leaf net
# of the tree, and a gated branch then adds the gate, its own tree and the
# wire buffers of its nets to the leaf's latency. With about 370 gates at
# the top, gated registers were clocked up to 540 ps after free ones. Each
# gate, and each partition with the mean register arrival that its view
# gives, is therefore moved up its branch of the tree until its registers'
# mean arrival at SS comes within half a buffer level of the free registers'
# mean.
set block [ord::get_db_block]

# The partition view gives its registers' mean arrival from its clock pin
set views [glob -nocomplain $::env(WRF_FILTER_VIEWS)/6_final_views_slow.txt]
if {![llength $views]} {
    set views [glob -nocomplain $::env(WRF_FILTER_VIEWS)/*_views_slow.txt]
}
if {[llength $views] != 1} {
    error "cts_balance.tcl: expected one slow view summary in $::env(WRF_FILTER_VIEWS), found [llength $views]"
}
set file [open [lindex $views 0]]
set summary [read $file]
close $file
if {![regexp {mean register arrival ([0-9.]+) ps} $summary -> partition_arrival]} {
    error "cts_balance.tcl: no mean register arrival in [lindex $views 0]"
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers behind a clock net, through buffers, inverters and gates
proc clocked_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Clock gates to balance
set movers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        set clk [$inst findITerm CLK]
        set gclk [$inst findITerm GCLK]
        if {[$clk getNet] eq "NULL" || [$gclk getNet] eq "NULL"} continue
        lappend movers [list $clk gate [$gclk getNet]]
    }
}

set_propagated_clock [all_clocks]

foreach round {1 2} {
    estimate_parasitics -placement

    # Reference: the mean arrival of every register of each clock that no
    # gate reaches
    set free {}
    foreach net_name {clk_core clk_fabric} {
        foreach pin [clocked_registers [$block findNet $net_name]] {
            lappend free $pin
        }
    }
    set gated {}
    foreach mover $movers {
        lassign $mover iterm kind gated_net
        if {$kind eq "gate"} {
            foreach pin [clocked_registers $gated_net] {
                dict set gated $pin 1
            }
        }
    }
    set reference {}
    foreach pin $free {
        if {![dict exists $gated $pin]} {
            lappend reference [arrival [get_pins $pin]]
        }
    }
    set target [mean $reference]
    puts [format "cts_balance: round %d, free registers' mean arrival %.1f ps (%d registers)" \
        $round $target [llength $reference]]

    set moved 0
    foreach mover $movers {
        lassign $mover iterm kind gated_net
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set own [arrival $pin]
        set registers [clocked_registers $gated_net]
        if {![llength $registers]} continue
        set late [mean [lmap register $registers {arrival [get_pins $register]}]]
        set excess [expr {$late - $target}]

        # Climb through buffers while the driver's output stays later than
        # the arrival wanted at the pin
        set wanted [expr {$own - $excess}]
        set net [$iterm getNet]
        set best $net
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} break
            set input [$buffer findITerm A]
            if {[$input getNet] eq "NULL"} break
            set up [$input getNet]
            set up_driver [$up getFirstOutput]
            if {$up_driver eq "NULL"} {
                set up_arrival 0.0
            } else {
                set up_arrival [arrival [get_pins [[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]]]
            }
            if {$up_arrival < $wanted - 10.0} break
            set net $up
            set best $up
        }
        if {$best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "cts_balance: %s %.0f ps late, moved to %s" [$inst getName] $excess [$best getName]]
        }
    }
    puts "cts_balance: round $round, $moved clock pins moved up"
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's registers are clocked its own mean arrival after its pin, so
# the pin must be reached that much before the free registers' mean. The
# clock's path from its port to the tree's root is a chain of buffers, and
# each partition gets a buffer of its own beside its pin, fed from the net of
# that chain whose arrival is nearest the wanted one less an allowance for
# the wire. Two more passes correct each feed by the offset measured after
# the wire has been buffered.
set chain {}
set net [[$block findBTerm clk_core] getNet]
while {1} {
    lappend chain $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    set net [[$next findITerm Y] getNet]
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wrf_filter"} continue
    set pin [$inst findITerm clk_core]
    $pin disconnect
    set feed [odb::dbInst_create $block $feed_master [$inst getName]_clock_feed]
    set feed_net [odb::dbNet_create $block [$inst getName]_clock_feed_net]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $pin connect $feed_net
    set box [$pin getBBox]
    $feed setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $feed setPlacementStatus PLACED
    lappend feeds [list $inst $feed 0]
}
detailed_placement

foreach pass {1 2 3} {
    estimate_parasitics -placement
    set updated {}
    foreach entry $feeds {
        lassign $entry inst feed index
        if {$pass == 1} {
            set wanted [expr {$target - $partition_arrival - 60.0}]
        } else {
            set late [expr {[arrival [get_pins [$inst getName]/clk_core]] + $partition_arrival - $target}]
            puts [format "cts_balance: %s registers %.0f ps from the free registers' mean" [$inst getName] $late]
            set wanted [expr {[net_arrival [lindex $chain $index]] - $late}]
        }
        set index 0
        for {set i 0} {$i < [llength $chain]} {incr i} {
            if {[net_arrival [lindex $chain $i]] <= $wanted} {
                set index $i
            }
        }
        set input [$feed findITerm A]
        $input disconnect
        $input connect [lindex $chain $index]
        lappend updated [list $inst $feed $index]
        puts [format "cts_balance: %s fed from %s" [$inst getName] [[lindex $chain $index] getName]]
    }
    set feeds $updated
    estimate_parasitics -placement
    repair_clock_nets
    detailed_placement
}
# A partition that is still early at the end of the chain gets buffers in
# series ahead of its feed, about 25 ps each at SS.
estimate_parasitics -placement
foreach entry $feeds {
    lassign $entry inst feed index
    set late [expr {[arrival [get_pins [$inst getName]/clk_core]] + $partition_arrival - $target}]
    set count [expr {int(round(-$late / 25.0))}]
    set input [$feed findITerm A]
    for {set i 0} {$i < $count} {incr i} {
        set delay [odb::dbInst_create $block $feed_master [$inst getName]_clock_delay_$i]
        set delay_net [odb::dbNet_create $block [$inst getName]_clock_delay_${i}_net]
        $delay_net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $delay_net
        $input connect $delay_net
        lassign [$feed getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set input [$delay findITerm A]
    }
    if {$count > 0} {
        puts [format "cts_balance: %s %.0f ps early, %d buffers ahead of its feed" [$inst getName] [expr {-$late}] $count]
    }
}
detailed_placement
estimate_parasitics -placement
foreach entry $feeds {
    lassign $entry inst feed index
    set late [expr {[arrival [get_pins [$inst getName]/clk_core]] + $partition_arrival - $target}]
    puts [format "cts_balance: %s registers %.0f ps from the free registers' mean" [$inst getName] $late]
}

# ----------------------------------------------------------------------------
# clk_lite
# ----------------------------------------------------------------------------
# clk_lite is timed as generated from clk_core with its rising edges aligned
# at the two ports, so its tree must reach its registers with clk_core's. Its
# own tree of 96 registers is short, and its registers were clocked about
# 560 ps before clk_core's: the register file's paths from clk_lite to
# clk_core then missed hold by up to 596 ps on 6,705 endpoints, and the hold
# repair ran over 4,000 passes (run 14). A chain of buffers between the port
# and the tree delays the whole tree instead, set in two passes from the
# measured arrivals.
set lite_port [$block findBTerm clk_lite]
if {$lite_port eq "NULL" || [$lite_port getNet] eq "NULL"} {
    error "cts_balance.tcl: no clk_lite port net"
}
set lite_root [$lite_port getNet]
set lite_end  $lite_root
set lite_chain {}
foreach pass {1 2} {
    estimate_parasitics -placement
    set lite_registers [clocked_registers $lite_root]
    if {![llength $lite_registers]} {
        error "cts_balance.tcl: no register behind clk_lite"
    }
    set lite_mean [mean [lmap register $lite_registers {arrival [get_pins $register]}]]
    set early [expr {$target - $lite_mean}]
    if {$pass == 1} {
        set stage 25.0
    } else {
        # The stage delay measured on the chain of the first pass
        set stage [expr {[llength $lite_chain] ? ($lite_mean - $lite_first) / [llength $lite_chain] : 25.0}]
    }
    set count [expr {max(0, int(round($early / $stage)))}]
    puts [format "cts_balance: clk_lite registers %.0f ps before clk_core's mean (%d registers), %d buffers of %.1f ps added" \
        $early [llength $lite_registers] $count $stage]
    if {$pass == 1} {
        set lite_first $lite_mean
    }
    if {$count == 0} break

    # The buffers go in at the end of the chain, the port net at first: the
    # chain's last net drives the first new buffer, and the last new buffer
    # drives what that net drove before.
    set loads {}
    foreach iterm [$lite_end getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set box [$lite_port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set previous $lite_end
    for {set i 0} {$i < $count} {incr i} {
        set index [llength $lite_chain]
        set delay [odb::dbInst_create $block $feed_master clk_lite_delay_$index]
        set delay_net [odb::dbNet_create $block clk_lite_delay_${index}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $previous
        [$delay findITerm Y] connect $delay_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend lite_chain $delay
        set previous $delay_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    set lite_end $previous
    detailed_placement
}
estimate_parasitics -placement
set lite_mean [mean [lmap register [clocked_registers $lite_root] {arrival [get_pins $register]}]]
puts [format "cts_balance: clk_lite registers %.0f ps from clk_core's mean, %d delay buffers" \
    [expr {$lite_mean - $target}] [llength $lite_chain]]

# The moved pins lengthen some tree nets. report_clock_skew is left out
# here, because it crashed on the edited tree (signal 6 in
# ClkSkews::reportClkSkew).
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
