# ----------------------------------------------------------------------------
# cts.tcl  Macro clock pins after the top's clock tree
# ----------------------------------------------------------------------------

# Bank and partition clock pins
#
# Each clock pin taken off in cts_setup.tcl joins the net one buffer
# level above the leaf net of the nearest register that shared its net. The
# bank is then clocked ahead of its interface registers by one buffer delay,
# which covers most of its 50 ps input hold time (review finding R3). The
# partitions are placed again by cts_balance.tcl. The list is emptied, so
# cts_repair.tcl only repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::wrf_bank_gate_nets {}
set bank_buffers [dict create]

# A clock buffer of the cell WRF_CTS_BANK_BUFFER named NAME at (X, Y) in DBU,
# driven from the net INPUT; returns its new output net.
proc wrf_clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $::env(WRF_CTS_BANK_BUFFER)]
    if {$cell eq "NULL"} {
        error "cts.tcl: no master $::env(WRF_CTS_BANK_BUFFER)"
    }
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Clusters of ITEMS ({object x y} in DBU) of at most SIZE items whose
# bounding box has a half-perimeter of at most SPAN: halved along the longer
# side of the box until each part fits.
proc wrf_clusters {items size span} {
    if {[llength $items] == 0} {
        return {}
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $w + $h <= $span} {
        return [list $items]
    }
    if {[llength $items] == 1} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$w >= $h ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [wrf_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                [wrf_clusters [lrange $sorted $half end] $size $span]]
}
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

    # Only buffers are climbed, so that an inverter or a clock gate keeps the
    # bank on the net that it shared
    set net [$nearest getNet]
    set levels 0
    while {$levels < $::env(WRF_CTS_ADVANCE)} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input ""
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                set input [$other getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
        incr levels
    }
    $iterm connect $net
    puts [format "cts: %s/%s joins %s, %d level(s) above %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $levels [[$nearest getInst] getName]]

    # A bank of a master in WRF_CTS_BUFFERED gets a buffer of its own, of the
    # cell WRF_CTS_BANK_BUFFER, driven from WRF_CTS_BANK_LEVELS buffer
    # levels above the nearest register's leaf net (through a feed buffer,
    # below). The bank then hangs below the leaf buffer's input, as its
    # registers do, instead of loading the leaf net: with four banks on one
    # leaf net, 83 um apart, the last bank's clock came 176 ps after the leaf
    # buffer's output at FF, and the banks' input hold missed by up to 134 ps
    # after the tree's repair (run 15).
    set master [[$iterm getInst] getMaster]
    if {$::env(WRF_CTS_BANK_BUFFER) ne "" && [$master getName] in $::env(WRF_CTS_BUFFERED)} {
        set leaf [$net getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            error "cts.tcl: [$net getName] has no buffer driver for [[$iterm getInst] getName]"
        }
        set parent [[[$leaf getInst] findITerm A] getNet]
        for {set level 1} {$level < $::env(WRF_CTS_BANK_LEVELS)} {incr level} {
            set above [$parent getFirstOutput]
            if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
            set parent [[[$above getInst] findITerm A] getNet]
        }
        set name [string map {/ _} [[$iterm getInst] getName]]_clkbuf
        set bank_net [wrf_clock_buffer $name $parent $x $y]
        dict lappend bank_buffers [$parent getName] [$block findInst $name]
        puts [format "cts: %s of %s from %s, above %s" $name [[$iterm getInst] getName] \
            [$parent getName] [[$leaf getInst] getName]]

        # The bank's clock pin has a buffer of its own beside it, so that the
        # bank's buffer drives only buffers: the router then holds its net to
        # the clock layers. Run 21's bank nets, which reached the pin and the
        # output gates 50 to 90 um away on the signal layers, had 280 to
        # 359 ps of slew at the gates at SS.
        set pin_net [wrf_clock_buffer ${name}_pin $bank_net $x $y]
        $iterm disconnect
        $iterm connect $pin_net

        # The bank's output gates hang on the bank's own buffer through
        # buffers of their own, so that the bank and its output registers
        # share their clock path up to it and the registers follow the bank
        # by the gate's delay. Each buffer drives a cluster of at most
        # WRF_BANK_GATE_CLUSTER gates within WRF_BANK_GATE_SPAN um
        # (half-perimeter), from its middle. On the gates' tree they were
        # reached over nets of up to 250 um from the band's middle, which
        # the global route clocked 55 to 100 ps later than the tree stage's
        # estimate (run 19).
        if {$::env(WRF_CTS_BANK_GATES) && [regexp {u_bank([0-9]+)/} [[$iterm getInst] getName] -> bank]} {
            set clocks {}
            foreach gate [$block getInsts] {
                if {![string match ICG* [[$gate getMaster] getName]]} continue
                if {![regexp "^u_gather/g_bank_out\\\\?\\\[$bank\\\\?\\\]\\.u_out_gate/" [$gate getName]]} continue
                set clock [$gate findITerm CLK]
                lappend ::wrf_bank_gate_nets [[$clock getNet] getName]
                lassign [$gate getLocation] gx gy
                lappend clocks [list $clock $gx $gy]
            }
            set index 0
            foreach cluster [wrf_clusters $clocks $::env(WRF_BANK_GATE_CLUSTER) \
                                 [expr {$::env(WRF_BANK_GATE_SPAN) * $dbu}]] {
                set sx 0
                set sy 0
                foreach item $cluster {
                    set sx [expr {$sx + [lindex $item 1]}]
                    set sy [expr {$sy + [lindex $item 2]}]
                }
                set count [llength $cluster]
                set gate_net [wrf_clock_buffer ${name}_gates$index $bank_net \
                                  [expr {$sx / $count}] [expr {$sy / $count}]]
                foreach item $cluster {
                    set clock [lindex $item 0]
                    $clock disconnect
                    $clock connect $gate_net
                }
                incr index
            }
            puts [format "cts: %d output gates of bank %s on %d buffers below %s" \
                [llength $clocks] $bank $index [$bank_net getName]]
        }
    }
}

# Feed buffers of the banks
#
# Where more than WRF_CTS_BANK_FEED bank buffers hang on one net, they are
# split by position into groups of at most that many, and each group gets a
# feed buffer at its middle. In run 21 eight bank buffers 150 um apart on
# one net beside four register branches took 291 ps of slew at SS, and the
# register branch behind them (the prediction port's registers among them)
# came 50 ps after the port registers' mean.
dict for {parent_name buffers} $bank_buffers {
    if {[llength $buffers] <= $::env(WRF_CTS_BANK_FEED)} continue
    set parent [$block findNet $parent_name]
    set items [lmap buffer $buffers {list $buffer {*}[$buffer getLocation]}]
    set items [lsort -integer -index 1 $items]
    set groups [expr {int(ceil([llength $items] / double($::env(WRF_CTS_BANK_FEED))))}]
    set size [expr {int(ceil([llength $items] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $items [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {![llength $members]} continue
        set sx 0
        set sy 0
        foreach item $members {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set count [llength $members]
        set feed_name [format "bank_feed_%s_%d" [string map {/ _} $parent_name] $group]
        set feed_net [wrf_clock_buffer $feed_name $parent [expr {$sx / $count}] [expr {$sy / $count}]]
        foreach item $members {
            set input [[lindex $item 0] findITerm A]
            $input disconnect
            $input connect $feed_net
        }
        puts [format "cts: %s drives %d bank buffers from %s" $feed_name $count $parent_name]
    }
}
global_connect
set ::wrf_detached {}

# Gate-tree buffers left without loads by the moves above come out, up to
# the first net that still has a load
set count 0
set nets [lsort -unique $::wrf_bank_gate_nets]
while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr count
    if {$input ne "NULL"} {
        lappend nets [$input getName]
    }
}
puts "cts: $count gate-tree buffers without loads removed"

# Wide leaf nets
#
# The tree builder's leaf clusters keep to WRF_CTS_LEAF_SPAN um
# (half-perimeter of the pins) only loosely: run 21 had nine leaf nets over
# 50 um and one of 79 um, and the six register clock pins over the 60 ps
# limit at TT all hung on one leaf net of 57 um whose registers stood in two
# groups 40 um apart (u_gather/bank_wdata[5] at 77.9 ps). Such a net's
# loads are halved along the longer side until each part fits, and each
# part beyond the first gets a buffer of the leaf buffer's master, driven
# from the leaf buffer's input net, at its middle; the leaf buffer moves to
# the middle of the first part. Each part's registers keep the same number
# of buffer levels.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    if {$input eq "NULL"} continue
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            incr registers
        }
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$registers} continue
    set parts [wrf_clusters $loads [llength $loads] [expr {$::env(WRF_CTS_LEAF_SPAN) * $dbu}]]
    if {[llength $parts] < 2} continue
    set index 0
    foreach part $parts {
        set sx 0
        set sy 0
        foreach item $part {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set x [expr {int($sx / [llength $part])}]
        set y [expr {int($sy / [llength $part])}]
        if {$index == 0} {
            $leaf setLocation $x $y
            $leaf setPlacementStatus PLACED
        } else {
            set name [$leaf getName]_split$index
            set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
            set part_net [odb::dbNet_create $block ${name}_net]
            $part_net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $part_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $part {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $part_net
            }
        }
        incr index
    }
    incr split
    puts [format "cts: leaf net %s split in %d parts" [$net getName] [llength $parts]]
}
puts "cts: $split wide leaf nets split"

# Non-leaf drivers at the middle of their loads
#
# A buffer of the tree whose loads are all buffers moves to the mean of its
# loads' positions where that lies more than WRF_CTS_CENTRE_MIN um away. In
# run 22 the tree builder's level-4 buffer clkbuf_4_11__f stood 98 um from
# the middle of its 18 loads (13 leaf buffers and the leaf split's buffers,
# over 60 by 80 um of the bank region), and the bank buffers at the banks'
# clock pins 45 to 84 um from their pin and gate buffers; routed, their far
# loads took 235 to 260 ps of slew at SS. The passes run from the leaves up,
# so that each level follows the one below it. The designed trunk
# (cts_trunk.tcl) keeps its places. The legaliser of the later steps gives
# each moved buffer a free site near its new place.
set centred 0
if {[info exists ::env(WRF_CTS_CENTRE_MIN)] && $::env(WRF_CTS_CENTRE_MIN) ne ""} {
    set centre_min [expr {$::env(WRF_CTS_CENTRE_MIN) * $dbu}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            set name [$buffer getName]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            if {[string match *_trunk_* $name] || [string match *_branch_* $name]
                || [string match *tree_delay* $name]} continue
            set loads {}
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {![string match BUF* [$master getName]]} {
                    set leaf 1
                    break
                }
                lappend loads [$iterm getInst]
            }
            if {$leaf || ![llength $loads]} continue
            set sx 0
            set sy 0
            foreach load $loads {
                lassign [$load getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set x [expr {int($sx / [llength $loads])}]
            set y [expr {int($sy / [llength $loads])}]
            lassign [$buffer getLocation] bx by
            if {abs($x - $bx) + abs($y - $by) <= $centre_min} continue
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr moved
        }
        incr centred $moved
        if {!$moved} break
    }
}
puts "cts: $centred moves of non-leaf buffers to the middle of their loads"

# Repeaters on long buffer-to-buffer clock nets
#
# A clock buffer that stands more than 1.5 times WRF_TRUNK_PITCH from the
# buffer that drives it gets repeaters of WRF_TRUNK_CELL on the straight
# line between them, one per pitch, since a buffer's input at the end of
# 150 um or more of clock wire is over the 60 ps clock-path limit at SS.
# This catches the tree's root where the tree builder placed it far from
# the trunk, and bank feed buffers far from the register tree's root. The
# repeaters come before cts_balance.tcl, which then counts their delay.
set trunk_master [[ord::get_db] findMaster $::env(WRF_TRUNK_CELL)]
set trunk_pitch  [expr {$::env(WRF_TRUNK_PITCH) * $dbu}]
set repeaters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} continue
    lassign [$source getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= 1.5 * $trunk_pitch} continue
    set count [expr {int(ceil($distance / double($trunk_pitch))) - 1}]
    set net $input
    set pin [$inst findITerm A]
    for {set i 1} {$i <= $count} {incr i} {
        set repeater [odb::dbInst_create $block $trunk_master ${name}_repeater_$i]
        set out [odb::dbNet_create $block ${name}_repeater_${i}_net]
        $out setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $out
        $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $i / ($count + 1.0))}] \
            [expr {int($y0 + ($y1 - $y0) * $i / ($count + 1.0))}]
        $repeater setPlacementStatus PLACED
        set net $out
        incr repeaters
    }
    $pin disconnect
    $pin connect $net
    puts [format "cts: %s stands %.1f um from %s, %d repeater(s)" $name \
        [expr {$distance / double($dbu)}] [$source getName] $count]
}
if {$repeaters} {
    detailed_placement
}
puts "cts: $repeaters repeaters on long clock nets"

source $::env(WRF_FLOW)/clock_leaves.tcl
source $::env(WRF_FLOW)/meerkat_wrf/cts_balance.tcl
source $::env(WRF_FLOW)/cts_repair.tcl

set ::env(WRF_ARRIVALS_STAGE) 4_cts
source $::env(WRF_FLOW)/clock_arrivals.tcl
