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

# Clock gates behind a clock net, through buffers and other gates
proc clocked_gates {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            if {[string match ICG* [$master getName]]} {
                dict set found [$inst getName] 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Clock gates to balance, those of clk_core alone
set core_gates [clocked_gates [$block findNet clk_core]]
set movers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [dict exists $core_gates [$inst getName]]} {
        # A bank's output gates stay on the bank's own buffer (cts.tcl)
        if {$::env(WRF_CTS_BANK_GATES) && [regexp {g_bank_out\\?\[[0-9]+\\?\]} [$inst getName]]} continue
        set clk [$inst findITerm CLK]
        set gclk [$inst findITerm GCLK]
        if {[$clk getNet] eq "NULL" || [$gclk getNet] eq "NULL"} continue
        lappend movers [list $clk gate [$gclk getNet]]
    }
}

set_propagated_clock [all_clocks]

# Register tree delayed by the gates' own delay
#
# The tree builder gives the clock gates a tree of their own beside the
# registers' one and brings both to their sinks together, so every gated
# register is late by its gate's delay and net. Where the tree has such a
# register tree (the root net's name with _regs), buffers in series ahead of
# its root make up that difference once, so that few gates need moving.
set regs_net [$block findNet ${::wrf_tree_root}_regs]
if {$regs_net ne "NULL"} {
    estimate_parasitics -placement
    set free_arrivals {}
    foreach pin [clocked_registers $regs_net] {
        lappend free_arrivals [arrival [get_pins $pin]]
    }
    set gated_arrivals {}
    foreach mover $movers {
        foreach pin [clocked_registers [lindex $mover 2]] {
            lappend gated_arrivals [arrival [get_pins $pin]]
        }
    }
    set late [expr {[mean $gated_arrivals] - [mean $free_arrivals]}]
    set count [expr {max(0, int(round($late / 25.0)))}]
    set root [[$regs_net getFirstOutput] getInst]
    set input [$root findITerm A]
    lassign [$root getLocation] x y
    set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set i 0} {$i < $count} {incr i} {
        set delay [odb::dbInst_create $block $delay_master clk_core_regs_delay_$i]
        set delay_net [odb::dbNet_create $block clk_core_regs_delay_${i}_net]
        $delay_net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $delay_net
        $input connect $delay_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set input [$delay findITerm A]
    }
    detailed_placement
    puts [format "cts_balance: gated registers %.0f ps after the free ones, %d buffers ahead of %s" \
        $late $count [$regs_net getName]]
}

foreach round {1 2} {
    estimate_parasitics -placement

    # Reference: the mean arrival of every register of clk_core that no gate
    # reaches
    set free {}
    foreach net_name {clk_core} {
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
    set reference_pins {}
    foreach pin $free {
        if {![dict exists $gated $pin]} {
            lappend reference_pins $pin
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

        # A bank's output registers are clocked WRF_BANK_REGISTER_LAG after
        # the bank itself rather than with the free registers, because each
        # ps that they lag comes off the hold margin of the bank's
        # clock-to-output and off the setup of the gather's rotation stage
        # (u_gather/rrow_data).
        if {[regexp {g_bank_out\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
            set bank_pin [get_pins u_gather/u_bank$bank/u_ram/clk]
            set excess [expr {$late - [arrival $bank_pin] - $::env(WRF_BANK_REGISTER_LAG)}]
        }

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
# the pin must be reached that much before the free registers' mean. Each
# partition gets a buffer of its own beside its pin, fed from the net of the
# clock trunk or its partition branch (cts_trunk.tcl) whose buffer stands
# nearest the pin, and buffers in series ahead of that feed make up what it
# is early, about 25 ps each at SS.
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

set chain [lrange $::wrf_trunk 1 end]
if {![llength $chain]} {
    error "cts_balance.tcl: no trunk net to feed the partitions from"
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
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $feed setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $feed setPlacementStatus PLACED

    set source [lindex $chain 0]
    foreach net $chain {
        set here [lindex [[[$net getFirstOutput] getInst] getLocation] 0]
        set best [lindex [[[$source getFirstOutput] getInst] getLocation] 0]
        if {abs($here - $x) < abs($best - $x)} {
            set source $net
        }
    }
    [$feed findITerm A] connect $source
    lappend feeds [list $inst $feed]
    puts [format "cts_balance: %s fed from %s" [$inst getName] [$source getName]]
}
detailed_placement

# A partition that is late even from its nearest trunk net holds the whole
# tree back: buffers in series ahead of the tree's root delay the top's
# registers by the largest lateness of the partitions, and the others get
# buffers ahead of their feeds.
estimate_parasitics -placement
set lateness [lmap entry $feeds {
    expr {[arrival [get_pins [[lindex $entry 0] getName]/clk_core]] + $partition_arrival - $target}
}]
set count [expr {max(0, int(round([tcl::mathfunc::max {*}$lateness] / 25.0)))}]
set root_net [$block findNet $::wrf_tree_root]
set tree_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [[[lindex $tree_loads 0] getInst] getLocation] x y
set source $root_net
for {set i 0} {$i < $count} {incr i} {
    set delay [odb::dbInst_create $block $feed_master clk_core_tree_delay_$i]
    set delay_net [odb::dbNet_create $block clk_core_tree_delay_${i}_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set source $delay_net
}
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $source
}
if {$count} {
    detailed_placement
    estimate_parasitics -placement
    set target [mean [lmap pin $reference_pins {arrival [get_pins $pin]}]]
}
puts [format "cts_balance: partitions %s ps late, %d buffers ahead of the tree, free registers' mean now %.1f ps" \
    [join [lmap late $lateness {format %.0f $late}] /] $count $target]

# Each partition's feed then gets buffers in series ahead of it for what it
# is early. Legalizing moves them by different amounts in the crowded rows
# by the pins, so their delay is measured and corrected over three passes,
# a buffer taken out again where the partition ends late.
proc feed_late {inst partition_arrival target} {
    expr {[arrival [get_pins [$inst getName]/clk_core]] + $partition_arrival - $target}
}
set delays [dict create]
set stages [dict create]
set counts [dict create]
set pending [dict create]
foreach pass {1 2 3} {
    estimate_parasitics -placement
    set changed 0
    foreach entry $feeds {
        lassign $entry inst feed
        set name [$inst getName]
        set late [feed_late $inst $partition_arrival $target]
        set chain [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}]
        set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 25.0}]
        set change [expr {int(round(-$late / $stage))}]
        set input [$feed findITerm A]
        if {$change > 0} {
            lassign [$feed getLocation] x y
            for {set i 0} {$i < $change} {incr i} {
                set index [llength $chain]
                set delay [odb::dbInst_create $block $feed_master ${name}_clock_delay_$index]
                set delay_net [odb::dbNet_create $block ${name}_clock_delay_${index}_net]
                $delay_net setSigType CLOCK
                set source [$input getNet]
                $input disconnect
                [$delay findITerm A] connect $source
                [$delay findITerm Y] connect $delay_net
                $input connect $delay_net
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                lappend chain $delay
            }
        } elseif {$change < 0} {
            # The buffer nearest the feed comes out, its input net taking its
            # load
            for {set i 0} {$i < -$change && [llength $chain]} {incr i} {
                set delay [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                set source [[$delay findITerm A] getNet]
                set output [[$delay findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $source
                    }
                }
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $output
            }
        }
        if {$change} {
            incr changed
            dict set pending $name [list $late [llength $chain]]
        }
        dict set delays $name $chain
        puts [format "cts_balance: pass %d, %s %.0f ps from the free registers' mean, %d buffers ahead of its feed" \
            $pass $name $late [llength $chain]]
    }
    if {!$changed} break
    detailed_placement

    # Each partition's delay per buffer, from this pass's change
    estimate_parasitics -placement
    foreach entry $feeds {
        lassign $entry inst feed
        set name [$inst getName]
        if {![dict exists $pending $name]} continue
        lassign [dict get $pending $name] before count
        set previous [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        set after [feed_late $inst $partition_arrival $target]
        if {$count != $previous && abs($after - $before) > 5.0} {
            dict set stages $name [expr {abs(($after - $before) / ($count - $previous))}]
        }
        dict set counts $name $count
    }
    set pending [dict create]
}
foreach entry $feeds {
    lassign $entry inst feed
    puts [format "cts_balance: %s registers %.0f ps from the free registers' mean" [$inst getName] [feed_late $inst $partition_arrival $target]]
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

# No buffers are added to the tree's nets here, since the tree builder sized
# them. In run 17 repair_clock_nets put wire buffers on tree nets after the
# gates had moved, and two of them drove nets of 53 and 67 um that were
# routed round the banks (113 and 48 ps).
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Rotation stage
# ----------------------------------------------------------------------------
# The gather's rotation stage (WRF_ROTATION_REGS) captures from the banks'
# output registers (WRF_ROTATION_SOURCES), which follow their bank's clock
# by the output gate's delay and net and so come about 190 ps after the free
# registers' mean. Its own paths onward, to the repeater, had 477 ps of
# setup slack at the global route, where the paths into it missed by 118.8
# ps (trial t19h, run 19). The stage is therefore clocked with the output
# registers' mean less WRF_ROTATION_LEAD ps, and so is the header register
# whose only load it is, which the hold repair otherwise met with a delay
# cell at the stage's data pins (trial t20a): each leaf net that clocks some
# of its registers drives them through a chain of buffers of its own,
# placed at their centroid, whose length is set in two passes from the
# measured arrivals (about 25 ps a buffer at SS).
if {[info exists ::env(WRF_ROTATION_REGS)] && [string trim $::env(WRF_ROTATION_REGS)] ne ""} {
    set rotation_master [[ord::get_db] findMaster $::env(WRF_ROTATION_CELL)]
    if {$rotation_master eq "NULL"} {
        error "cts_balance.tcl: no master $::env(WRF_ROTATION_CELL)"
    }
    estimate_parasitics -placement
    set source_arrivals {}
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set name [$inst getName]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[string match $::env(WRF_ROTATION_SOURCES) $name]} {
            lappend source_arrivals [arrival [get_pins $name/CLK]]
        }
        foreach pattern $::env(WRF_ROTATION_REGS) {
            if {[string match $pattern $name]} {
                dict lappend groups [[$clock getNet] getName] $clock
                break
            }
        }
    }
    if {![llength $source_arrivals] || ![dict size $groups]} {
        error "cts_balance.tcl: no rotation registers or no output registers found"
    }
    set rotation_target [expr {[mean $source_arrivals] - $::env(WRF_ROTATION_LEAD)}]
    puts [format "cts_balance: output registers' mean arrival %.1f ps (%d registers), rotation stage target %.1f ps" \
        [mean $source_arrivals] [llength $source_arrivals] $rotation_target]

    # Each group's chain: its buffers, its last net and the measured delay
    # of one buffer
    set chains [dict create]
    dict for {net_name clocks} $groups {
        set xs {}
        set ys {}
        foreach clock $clocks {
            lassign [[$clock getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {int([mean $xs])}]
        set cy [expr {int([mean $ys])}]
        dict set chains $net_name [list {} [$block findNet $net_name] $cx $cy 25.0]
    }
    proc rotation_mean {clocks} {
        mean [lmap clock $clocks {arrival [get_pins [[$clock getInst] getName]/CLK]}]
    }
    set first [dict create]
    foreach pass {1 2} {
        estimate_parasitics -placement
        set changed 0
        dict for {net_name clocks} $groups {
            lassign [dict get $chains $net_name] buffers last cx cy stage
            set now [rotation_mean $clocks]
            if {$pass == 1} {
                dict set first $net_name $now
            } elseif {[llength $buffers]} {
                set stage [expr {max(5.0, ($now - [dict get $first $net_name]) / [llength $buffers])}]
            }
            set change [expr {int(round(($rotation_target - $now) / $stage))}]
            if {$change < 0 && [llength $buffers] + $change < 0} {
                set change [expr {-[llength $buffers]}]
            }
            if {$change > 0} {
                # New buffers go at the end of the chain, next to the loads
                for {set i 0} {$i < $change} {incr i} {
                    set index [llength $buffers]
                    set cell_name [string map {/ _} $net_name]_rotation_delay_$index
                    set buffer [odb::dbInst_create $block $rotation_master $cell_name]
                    set out [odb::dbNet_create $block ${cell_name}_net]
                    $out setSigType CLOCK
                    [$buffer findITerm A] connect $last
                    [$buffer findITerm Y] connect $out
                    $buffer setLocation $cx $cy
                    $buffer setPlacementStatus PLACED
                    lappend buffers $buffer
                    set last $out
                }
            } elseif {$change < 0} {
                for {set i 0} {$i < -$change} {incr i} {
                    set buffer [lindex $buffers end]
                    set buffers [lrange $buffers 0 end-1]
                    set source [[$buffer findITerm A] getNet]
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $last
                    set last $source
                }
            }
            if {$change} {
                incr changed
                foreach clock $clocks {
                    $clock disconnect
                    $clock connect $last
                }
            }
            dict set chains $net_name [list $buffers $last $cx $cy $stage]
            puts [format "cts_balance: pass %d, rotation registers of %s (%d) at %.1f ps, %d buffers (%.1f ps each)" \
                $pass $net_name [llength $clocks] $now [llength $buffers] $stage]
        }
        if {!$changed} break
        detailed_placement
    }
    estimate_parasitics -placement
    set all_clocks [concat {*}[dict values $groups]]
    set count [tcl::mathop::+ {*}[lmap entry [dict values $chains] {llength [lindex $entry 0]}]]
    puts [format "cts_balance: rotation stage at %.1f ps (target %.1f ps), %d buffers in %d chains" \
        [rotation_mean $all_clocks] $rotation_target $count [dict size $chains]]
}
