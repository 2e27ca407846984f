# ----------------------------------------------------------------------------
# cts_trunk.tcl  Clock trunk from the port and the tree's nets
# ----------------------------------------------------------------------------

# Trunk
#
# clk_core enters at the west edge and its sinks' centre lies near the
# middle of the band, about 130 um away. The tree builder's own repair of
# that wire put 14 small buffers on it (290 ps at SS, run 17). A chain of
# WRF_TRUNK_CELL buffers, one at the port and one every WRF_TRUNK_PITCH um
# along the band's mid-height, carries the clock to the centre instead, and
# the tree is built below its last net. The partitions are fed from this
# chain and its branch (cts_balance.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster $::env(WRF_TRUNK_CELL)]
if {$trunk_cell eq "NULL"} {
    error "cts_trunk.tcl: no master $::env(WRF_TRUNK_CELL)"
}
set pitch [expr {round($::env(WRF_TRUNK_PITCH) * $dbu)}]

proc pin_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tree_nets {}
foreach name $::env(WRF_CLOCK_PORTS) {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "cts_trunk.tcl: no net on clock port $name"
    }
    set net [$port getNet]
    if {$name ni $::env(WRF_TRUNK_PORTS)} {
        lappend tree_nets [$net getName]
        continue
    }

    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [pin_centre $port] px py
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set length [expr {abs($cx - $px) + abs($cy - $py)}]
    set count [expr {int($length / $pitch)}]

    # Along the port's row first, then across to the centre. The first
    # buffer stands at the port, so that the outside driver sees one load.
    set chain [list $net]
    set previous $net
    for {set i 0} {$i <= $count} {incr i} {
        set step [expr {$i * $pitch}]
        if {$step <= abs($cx - $px)} {
            set x [expr {$px + ($cx > $px ? $step : -$step)}]
            set y $py
        } else {
            set x $cx
            set y [expr {$py + ($cy > $py ? 1 : -1) * ($step - abs($cx - $px))}]
        }
        set buffer [odb::dbInst_create $block $trunk_cell ${name}_trunk_$i]
        set trunk_net [odb::dbNet_create $block ${name}_trunk_${i}_net]
        $trunk_net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $trunk_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $trunk_net
        set previous $trunk_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    lappend tree_nets [$previous getName]
    puts [format "cts_trunk: %s drives %d sinks through %d buffers over %.1f um, centre (%.1f, %.1f)" \
        $name [llength $loads] [expr {$count + 1}] [expr {$length / double($dbu)}] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    if {$name ne $::env(WRF_BRANCH_PORT)} continue
    set ::wrf_tree_root [$previous getName]
    set ::wrf_trunk [lrange $chain 0 end-1]

    # Partition branch
    #
    # The partitions' clock pins were taken off before the tree. A branch of
    # the same pitch leaves the port's buffer for the partition pin farthest
    # along the band, and cts_balance.tcl feeds each partition from the trunk
    # or branch net nearest its pin.
    set branch_x $cx
    foreach entry $::wrf_detached {
        set iterm [lindex $entry 0]
        if {[[[$iterm getInst] getMaster] getName] ne "wrf_filter"} continue
        set x [lindex [pin_centre $iterm] 0]
        if {abs($x - $px) > abs($branch_x - $px)} {
            set branch_x $x
        }
    }
    set direction [expr {$branch_x > $cx ? 1 : -1}]
    set from [lindex $::wrf_trunk 1]
    if {[$from getFirstOutput] eq "NULL"} {
        lassign [list $px $py] bx by
    } else {
        lassign [[[$from getFirstOutput] getInst] getLocation] bx by
    }
    set branch 0
    for {set x [expr {$bx + $direction * $pitch}]} {$direction * ($x - $branch_x) < $pitch / 2} \
            {set x [expr {$x + $direction * $pitch}]} {
        incr branch
        set buffer [odb::dbInst_create $block $trunk_cell ${name}_branch_$branch]
        set branch_net [odb::dbNet_create $block ${name}_branch_${branch}_net]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $branch_net
        $buffer setLocation [expr {$direction > 0 ? min($x, $branch_x) : max($x, $branch_x)}] $by
        $buffer setPlacementStatus PLACED
        lappend ::wrf_trunk $branch_net
        set from $branch_net
    }
    puts [format "cts_trunk: partition branch of %d buffers to x = %.1f um" $branch [expr {$branch_x / double($dbu)}]]
}
detailed_placement

# Tree nets
#
# The tree is built for these nets alone. A clock gate's own net is left as
# it is, so that each gate, placed among its registers and sized for them by
# cts_gates.tcl, drives them without buffers: its net then clocks registers
# and takes any layer, where gated subtrees of their own had given the top
# over a thousand trunk nets (run 17).
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "cts_trunk: tree built for $tree_nets"
