# ----------------------------------------------------------------------------
# cts_gates.tcl  Clock gates placed and sized for their registers
# ----------------------------------------------------------------------------

# The tree builder hangs each clock gate ahead of its registers by the delay
# of the gate and its own branch, and all of that comes off the gate's enable
# path. Synthesis leaves every gate an ICGx1 wherever its enable logic put
# it, so before the tree each gate is moved to the centre of its registers
# and sized for their number. The gates are LVT and large enough to meet the
# SDC's 60 ps clock-path limit at SS into their registers: into 11.5 fF an
# ICGx5 gives 34 ps and into 23 fF an ICGx6p67DC 44 ps, where an RVT ICGx3
# gives 60 ps into 11.5 fF.
set block [ord::get_db_block]
set db    [ord::get_db]
set sizes {6 ICGx4_ASAP7_75t_L 12 ICGx5_ASAP7_75t_L 20 ICGx6p67DC_ASAP7_75t_L}
set largest ICGx8DC_ASAP7_75t_L

# Gates are cloned first, so that no gate drives more than
# WRF_GATE_REGISTERS registers or registers spread over more than
# WRF_GATE_SPAN um (width plus height of their box). A gate's registers are
# halved across the longer side of their box until each group meets both
# limits; the gate keeps the first group and each clone takes one of the
# others. A clone shares the gate's clock, enable and test enable, so the
# logic is unchanged. Grouped by count alone along the rows (run 16), the
# gather's bank-select gate left one leaf net over registers beside four
# banks, 106 um across, with 138 ps of wire and a 414 ps slew at SS, the
# worst setup and hold paths of the routed top.
proc gate_registers {inst} {
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend registers $iterm
        }
    }
    return $registers
}

# A group whose registers stand on both sides of a bank or partition is cut
# at that macro, since its gate's net would have to go round it. Over the
# banks only M5 to M7 are free, and in run 17 such a net of 24 um between
# registers either side of a bank was routed 118 um on M3 round it.
proc macro_cut {xs ys} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $::gate_macros {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx0 && $x1 > $mx1 && $y1 > $my0 && $y0 < $my1} {
            return [list 0 [expr {($mx0 + $mx1) / 2}]]
        }
        if {$y0 < $my0 && $y1 > $my1 && $x1 > $mx0 && $x0 < $mx1} {
            return [list 1 [expr {($my0 + $my1) / 2}]]
        }
    }
    return {}
}

proc gate_groups {registers limit span} {
    set xs {}
    set ys {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cut [macro_cut $xs $ys]
    if {[llength $cut]} {
        lassign $cut axis at
        set sides {{} {}}
        foreach iterm $registers {
            set side [expr {[lindex [[$iterm getInst] getLocation] $axis] > $at}]
            lset sides $side [concat [lindex $sides $side] [list $iterm]]
        }
        set groups {}
        foreach side $sides {
            lappend groups {*}[gate_groups $side $limit $span]
        }
        return $groups
    }
    if {[llength $registers] <= $limit && $width + $height <= $span} {
        return [list $registers]
    }
    if {[llength $registers] < 2} {
        return [list $registers]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $registers {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend groups {*}[gate_groups [lmap pair $part {lindex $pair 0}] $limit $span]
    }
    return $groups
}

set ::gate_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::gate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set limit  $::env(WRF_GATE_REGISTERS)
set span   [expr {round($::env(WRF_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set registers [gate_registers $inst]
    if {![llength $registers]} continue
    set groups [gate_groups $registers $limit $span]
    if {[llength $groups] < 2} continue

    for {set group 1} {$group < [llength $groups]} {incr group} {
        set name [$inst getName]_clone$group
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm [lindex $groups $group] {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "cts_gates: $clones clones of gates with more than $limit registers or a span over $::env(WRF_GATE_SPAN) um"

set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue

    set size $largest
    foreach {limit name} $sizes {
        if {[llength $xs] <= $limit} {
            set size $name
            break
        }
    }
    $inst swapMaster [$db findMaster $size]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "cts_gates: $moved clock gates moved to their registers' centre and sized"
detailed_placement
