# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains in leaf clock order after CTS
# ----------------------------------------------------------------------------

# Chains by leaf net
#
# Chains stitched by placement alone join flops on different leaf nets of
# the tree, and each such link needs hold buffers for the derate spread of
# the two clock paths. Each chain keeps its flops, its first and its last
# flop, and its middle is reordered so that the flops of one leaf net follow
# each other. The leaf nets are taken in the order in which the chain first
# reached them, so the chain keeps to its strip.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc dead_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} return
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            dead_buffers $input
        }
        return
    }
}

# Only the level's own chains are reordered. At the top, chains 0 to 23 run
# through the partitions.
set own_chains {}
foreach {clock numbers} $::env(WRF_SCAN_CHAINS) {
    lappend own_chains {*}$numbers
}

set reordered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    if {$number ni $own_chains} continue

    # Present order
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength $chain] < 100000} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} break
        set flop [lindex $sinks 0]
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] < 4} {
        puts "scan_reorder: chain $number reaches [llength $chain] flops before a port or a block, left as it is"
        continue
    }

    # New order of the middle
    set middle [lrange $chain 1 end-1]
    set groups [dict create]
    foreach flop $middle {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list [lindex $chain 0]]
    dict for {leaf flops} $groups {
        lappend order {*}$flops
    }
    lappend order [lindex $chain end]

    # Links before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain $i-1] findITerm CLK] getNet]} {
            incr before
        }
        if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} {
            incr after
        }
    }

    # Stitch
    for {set i 1} {$i < [llength $order]} {incr i} {
        set flop [lindex $order $i]
        set si [$flop findITerm SI]
        set old [$si getNet]
        set new [[[lindex $order $i-1] findITerm QN] getNet]
        if {$old eq $new} continue
        $si disconnect
        $si connect $new
        if {$old ne "NULL"} {
            dead_buffers $old
        }
    }
    incr reordered
    puts [format "scan_reorder: chain %2d, %5d flops, links across leaf nets %5d before, %5d after" \
        $number [llength $chain] $before $after]
}
if {!$reordered} {
    error "scan_reorder.tcl: no scan_in port starts a chain"
}
