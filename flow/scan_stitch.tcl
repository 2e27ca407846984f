# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement
# ----------------------------------------------------------------------------

# Synchronizer first stages
proc first_stage {name} {
    expr {[string match *stage1* $name] || [string match *retime1* $name]}
}

# Chains
#
# WRF_SCAN_CHAINS maps each clock port to the chain numbers it owns, for
# example {clk_core {0 1 2 3 4 5}}. A flop joins the chains of the clock port
# that its CLK pin traces back to through buffers and clock gates, so that no
# chain crosses a clock domain.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_map $::env(WRF_SCAN_CHAINS)

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set next [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set next [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $chain_map $root]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$root', which owns no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
# WRF_SCAN_EDGE names the edge with the scan pins (south or west). Each
# clock's flops are cut into its chains in strips across that edge, and each
# chain runs away from the edge in one half of its strip and back in the
# other, so that both of its ends lie near the edge.
set edge $::env(WRF_SCAN_EDGE)
if {$edge eq "south"} {
    set along 1
    set depth 2
} elseif {$edge eq "west"} {
    set along 2
    set depth 1
} else {
    error "scan_stitch.tcl: WRF_SCAN_EDGE is '$edge', not south or west"
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    return $bterm
}

dict for {root members} $flops {
    set chains [dict get $chain_map $root]
    set count  [llength $chains]
    set sorted [lsort -integer -index $along $members]
    set total  [llength $sorted]
    set ordered {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        lappend ordered {*}[lsort -integer -increasing -index $depth [lrange $strip 0 [expr {$half - 1}]]]
        lappend ordered {*}[lsort -integer -decreasing -index $depth [lrange $strip $half end]]
    }

    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set number [lindex $chains $k]

        # A chain must not end on a synchronizer's first stage, whose output
        # would then reach scan_out unsynchronized. Such a flop swaps places
        # with the nearest one before it. The reset synchronizers' retiming
        # flops (retime1) are first stages too, for the reset's assertion.
        if {[first_stage [[lindex $ordered $last 0] getName]]} {
            for {set j [expr {$last - 1}]} {$j >= $first} {incr j -1} {
                if {![first_stage [[lindex $ordered $j 0] getName]]} {
                    set end [lindex $ordered $last]
                    lset ordered $last [lindex $ordered $j]
                    lset ordered $j $end
                    break
                }
            }
        }

        # scan_in
        set in_port [port_net $block "scan_in\[$number\]"]
        set in_net  [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
            $in_port connect $in_net
        }

        set previous $in_net
        for {set i $first} {$i <= $last} {incr i} {
            set inst [lindex $ordered $i 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $previous
            }
        }

        # scan_out, whose RTL tie cell is removed
        set out_port [port_net $block "scan_out\[$number\]"]
        set old_net  [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $previous
        puts [format "scan_stitch: chain %2d on %-10s %5d flops" $number $root [expr {$last - $first + 1}]]
    }
}
