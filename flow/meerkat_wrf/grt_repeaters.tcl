# ----------------------------------------------------------------------------
# grt_repeaters.tcl  Repeaters on long clock nets on the global routes
# ----------------------------------------------------------------------------

# wrf_grt_repeaters REACH puts repeaters of WRF_TRUNK_CELL, one per
# WRF_TRUNK_PITCH um, on the straight line from a clock buffer to each
# clock buffer that it drives from more than REACH um away, as the tree
# stage does at 1.5 pitches (meerkat_wrf/cts.tcl), and returns their
# number. grt_repair.tcl calls it after the split of the slow clock nets on
# the global routes, whose copies of a driver hang on the net above it, and
# legalises and routes the repeaters.
proc wrf_grt_repeaters {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(WRF_TRUNK_CELL)]
    if {$master eq "NULL"} {
        error "grt_repeaters.tcl: no master $::env(WRF_TRUNK_CELL)"
    }
    set pitch [expr {$::env(WRF_TRUNK_PITCH) * $dbu}]
    set reach [expr {$reach_um * $dbu}]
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
        if {$distance <= $reach} continue
        set count [expr {max(1, int(ceil($distance / double($pitch))) - 1)}]
        set net $input
        for {set i 1} {$i <= $count} {incr i} {
            set index 1
            while {[$block findInst ${name}_grt_repeater_$index] ne "NULL"} {
                incr index
            }
            set repeater [odb::dbInst_create $block $master ${name}_grt_repeater_$index]
            set out [odb::dbNet_create $block ${name}_grt_repeater_${index}_net]
            $out setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $out
            $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $i / ($count + 1.0))}] \
                [expr {int($y0 + ($y1 - $y0) * $i / ($count + 1.0))}]
            $repeater setPlacementStatus PLACED
            set net $out
            incr repeaters
        }
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect $net
        puts [format "grt_repeaters: %s stands %.1f um from %s, %d repeater(s)" $name \
            [expr {$distance / double($dbu)}] [$source getName] $count]
    }
    return $repeaters
}
