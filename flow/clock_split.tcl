# ----------------------------------------------------------------------------
# clock_split.tcl  Splitting the clock tree's slow nets
# ----------------------------------------------------------------------------

# The SDC holds every pin of a clock path to 60 ps of slew at every corner
# (set_max_transition -clock_path), the inputs of the tree's buffers among
# them. The tree builder's upper nets each drive up to 15 leaf buffers from
# the tap where their buffer stands, some of them tens of microns from the
# rest, and their routed wires read slower than the tree's wire estimate.
#
# wrf_clock_split LIMIT ROUNDS splits each clock net whose slowest load pin
# reads more than LIMIT ps on the placement estimate at the slow corner and
# whose driver is a buffer of the tree: its loads are cut into two clusters,
# the driver keeps the cluster nearer to it, and a copy of the driver, fed
# from the driver's own input net, drives the other cluster from its
# centroid. Where ::wrf_clock_split_move is 1 the driver also moves to the
# centroid of its own cluster; the flow leaves it where the tree put it.
# Both clusters stay at the same depth of the tree, so the registers below
# keep their number of buffer levels. The net above gains one load and is
# judged again in the next round. The caller legalises the new buffers.
#
# ::wrf_clock_split_parasitics names the estimate that the nets are judged
# on: -placement (the default), or none, where the caller has estimated the
# parasitics before (on the global routes, outside the incremental route in
# which the nets are split: an estimate inside it left the estimator in an
# inconsistent state, EST-0104, at the next one) and one round is run.
# Where ::wrf_clock_split_check is 0 the nets still over the limit are not
# listed after the last round; the caller lists them on its own estimate.
#
# A net whose driver is not a buffer (a clock gate, a port) is listed and
# left, since its copy would change the logic, and so is a net whose driver
# hangs on a net that a gate or a port drives, which the copy would load.
proc wrf_clock_split_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc wrf_clock_split_centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# The placement estimate of every net. The timer is first told that the
# network changed: an estimate made right after nets were cut and joined in
# odb keeps the split nets' old parasitics.
proc wrf_clock_split_estimate {} {
    if {$::wrf_clock_split_parasitics eq "none"} {
        return
    }
    sta::network_changed
    estimate_parasitics $::wrf_clock_split_parasitics
}

# Two clusters of {x y iterm} items: seeded with the farthest pair, then
# each item goes to the nearer centroid until no item changes side
proc wrf_clock_split_clusters {items} {
    set best -1
    foreach a $items {
        foreach b $items {
            set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$distance > $best} {
                set best $distance
                set seeds [list [lrange $a 0 1] [lrange $b 0 1]]
            }
        }
    }
    lassign $seeds c1 c2
    set sides {}
    for {set pass 0} {$pass < 20} {incr pass} {
        set first {}
        set second {}
        foreach item $items {
            set d1 [expr {abs([lindex $item 0] - [lindex $c1 0]) + abs([lindex $item 1] - [lindex $c1 1])}]
            set d2 [expr {abs([lindex $item 0] - [lindex $c2 0]) + abs([lindex $item 1] - [lindex $c2 1])}]
            if {$d1 <= $d2} {
                lappend first $item
            } else {
                lappend second $item
            }
        }
        if {![llength $first] || ![llength $second]} {
            break
        }
        set now [list [llength $first] [wrf_clock_split_centroid $first]]
        if {$now eq $sides} {
            break
        }
        set sides $now
        set c1 [wrf_clock_split_centroid $first]
        set c2 [wrf_clock_split_centroid $second]
    }
    if {![llength $first] || ![llength $second]} {
        set cut [expr {[llength $items] / 2}]
        return [list [lrange $items 0 [expr {$cut - 1}]] [lrange $items $cut end]]
    }
    return [list $first $second]
}

# The slowest input pin on a net, as {slew pin}
proc wrf_clock_split_worst {net} {
    set worst 0.0
    set name ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            error "clock_split.tcl: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set name [get_full_name $pin]
        }
    }
    return [list $worst $name]
}

if {![info exists ::wrf_clock_split_parasitics]} {
    set ::wrf_clock_split_parasitics -placement
}
if {![info exists ::wrf_clock_split_check]} {
    set ::wrf_clock_split_check 1
}
if {![info exists ::wrf_clock_split_move]} {
    set ::wrf_clock_split_move 0
}

proc wrf_clock_split {limit rounds} {
    set block [ord::get_db_block]
    set split 0
    for {set round 1} {$round <= $rounds} {incr round} {
        wrf_clock_split_estimate
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
            set loads {}
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] < 2} continue
            lassign [wrf_clock_split_worst $net] worst pin
            if {$worst <= $limit} continue
            lappend over [list $net $driver $loads $worst $pin]
        }
        if {![llength $over]} {
            puts "clock_split: round $round, no clock net over $limit ps"
            return $split
        }
        set changed 0
        foreach entry $over {
            lassign $entry net driver loads worst pin
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![string match BUF* [$master getName]]} {
                puts [format "clock_split: %s reads %.1f ps at %s; its driver %s (%s) is no buffer, left" \
                    [$net getName] $worst $pin [$inst getName] [$master getName]]
                continue
            }
            set input [$inst findITerm A]
            set parent [$input getNet]
            set parent_driver ""
            foreach iterm [$parent getITerms] {
                if {[$iterm isOutputSignal]} {
                    set parent_driver [[$iterm getInst] getMaster]
                }
            }
            if {$parent_driver eq "" || ![string match BUF* [$parent_driver getName]]} {
                puts [format "clock_split: %s reads %.1f ps at %s; the net above it is driven by %s, which a copy would load, left" \
                    [$net getName] $worst $pin [expr {$parent_driver eq "" ? "a port" : [$parent_driver getName]}]]
                continue
            }

            # The loads in two clusters (two-means from the farthest pair),
            # so that loads standing apart from the rest go together
            set items [lmap iterm $loads {concat [wrf_clock_split_location $iterm] [list $iterm]}]
            lassign [wrf_clock_split_clusters $items] first second
            set first_centre [wrf_clock_split_centroid $first]
            set second_centre [wrf_clock_split_centroid $second]

            # The driver keeps the cluster whose centroid lies nearer to it
            lassign [$inst getLocation] dx dy
            set first_distance [expr {abs([lindex $first_centre 0] - $dx) + abs([lindex $first_centre 1] - $dy)}]
            set second_distance [expr {abs([lindex $second_centre 0] - $dx) + abs([lindex $second_centre 1] - $dy)}]
            if {$first_distance <= $second_distance} {
                set keep_centre $first_centre
                set move $second
                set move_centre $second_centre
            } else {
                set keep_centre $second_centre
                set move $first
                set move_centre $first_centre
            }

            set base [$inst getName]
            set suffix 0
            while {[$block findInst ${base}_split$suffix] ne "NULL"} {
                incr suffix
            }
            set copy [odb::dbInst_create $block $master ${base}_split$suffix]
            set copy_net [odb::dbNet_create $block [$net getName]_split$suffix]
            $copy_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $copy_net setNonDefaultRule [$net getNonDefaultRule]
            }
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $copy_net
            foreach item $move {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            set width [$master getWidth]
            set height [$master getHeight]
            if {$::wrf_clock_split_move} {
                $inst setLocation [expr {[lindex $keep_centre 0] - $width / 2}] [expr {[lindex $keep_centre 1] - $height / 2}]
            }
            $copy setLocation [expr {[lindex $move_centre 0] - $width / 2}] [expr {[lindex $move_centre 1] - $height / 2}]
            $copy setPlacementStatus PLACED
            incr changed
            incr split
            puts [format "clock_split: round %d, %s read %.1f ps at %s; %d of its %d loads moved to %s" \
                $round [$net getName] $worst $pin [llength $move] [llength $loads] ${base}_split$suffix]
        }
        if {!$changed} {
            return $split
        }
    }
    if {!$::wrf_clock_split_check} {
        return $split
    }
    wrf_clock_split_estimate
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        lassign [wrf_clock_split_worst $net] worst pin
        if {$worst > $limit} {
            puts [format "clock_split: after %d rounds %s still reads %.1f ps at %s" $rounds [$net getName] $worst $pin]
        }
    }
    return $split
}
