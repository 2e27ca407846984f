# ----------------------------------------------------------------------------
# scan_en_tree.tcl  A balanced buffer tree for scan_en
# ----------------------------------------------------------------------------

# scan_en reaches some 15,000 scan-enable pins. The placement's design
# repair buffers it as a chain: each buffer drives a group of pins and the
# next buffer, up to 64 buffers deep, and at the global route its latest pin
# came 3.7 ns after the port, past the flow's own 3.35 ns bound on scan_en.
# The setup repair then took buffers out of the chain, which left the pins of
# the remaining buffers' groups with up to 236 ps of slew at SS.
#
# wrf_scan_en_tree PORT LEVELS takes the buffers behind the port's own input
# buffer out and builds a tree in their place, from the pins up. Each level
# of LEVELS is {fanout span cell}: the pins, or the buffers of the level
# below, are split at the median of their longer side into groups of at most
# fanout loads whose bounding box has a half perimeter of at most span um,
# and one buffer of the cell drives each group from the group's centroid.
# The buffers are made in the database directly: insert_buffer on the port's
# net of 15,000 pins had not made its first level after five minutes.
# The last level is repeated until its buffers fit in one group, which the
# input buffer drives. The caller's design repair then adds repeaters where
# the upper levels' wires are long, and its detailed placement legalises the
# buffers.
proc wrf_se_span {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc wrf_se_groups {items fanout span} {
    set count [llength $items]
    lassign [wrf_se_span $items] dx dy
    set parts [expr {($count + $fanout - 1) / $fanout}]
    if {$parts <= 1} {
        if {$dx + $dy <= $span || $count == 1} {
            return [list $items]
        }
        set parts 2
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$parts / 2}]
    set cut [expr {max(1, min($count - 1, round(double($count) * $first / $parts)))}]
    return [concat [wrf_se_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [wrf_se_groups [lrange $sorted $cut end] $fanout $span]]
}

proc wrf_se_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc wrf_se_mterm {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend found [$mterm getName]
        }
    }
    if {[llength $found] != 1} {
        error "scan_en_tree.tcl: [$master getName] has [llength $found] $direction signal pins"
    }
    return [lindex $found 0]
}

proc wrf_scan_en_tree {port levels} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_en_tree.tcl: no net on port $port"
    }

    # The port's input buffer stays and drives the tree
    set loads [lmap iterm [[$bterm getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan_en_tree.tcl: port $port drives [llength $loads] pins, not one input buffer"
    }
    set root_buffer [[lindex $loads 0] getInst]
    set root [[$root_buffer findITerm Y] getNet]

    # The buffers behind it, and the pins that they reach
    set buffers {}
    set sinks 0
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set pins [lmap iterm [$root getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $pins] != $sinks} {
        error "scan_en_tree.tcl: $sinks pins behind $port's buffers, [llength $pins] on [$root getName] after their removal"
    }
    puts "scan_en_tree: [llength $buffers] buffers of $port taken out; $sinks pins on [$root getName]"

    # The tree, level by level from the pins up
    set items [lmap iterm $pins {
        concat [wrf_se_location $iterm] [list $iterm]
    }]
    set level 0
    set created 0
    while {1} {
        lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] fanout span cell
        if {[llength $items] <= $fanout && $level > 0} break
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$cell]]} {
            error "scan_en_tree.tcl: no cell $cell"
        }
        set input  [wrf_se_mterm $master INPUT]
        set output [wrf_se_mterm $master OUTPUT]
        set half_width  [expr {[$master getWidth] / 2.0}]
        set half_height [expr {[$master getHeight] / 2.0}]
        set groups [wrf_se_groups $items $fanout [expr {round($span * $dbu)}]]
        set next {}
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            set load_pins {}
            foreach item $group {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
                lappend load_pins [lindex $item 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set name [format "scan_en_tree_%d_%d" $level $index]
            if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                error "scan_en_tree.tcl: $name is taken"
            }
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $inst setLocation [expr {round($x - $half_width)}] [expr {round($y - $half_height)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm $input] connect $root
            [$inst findITerm $output] connect $net
            foreach iterm $load_pins {
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list [expr {round($x)}] [expr {round($y)}] [$inst findITerm $input]]
            incr index
            incr created
        }
        puts [format "scan_en_tree: level %d, %d buffers of %s for %d loads (fanout %d, span %.0f um)" \
            $level [llength $groups] $cell [llength $items] $fanout $span]
        set items $next
        incr level
    }
    set root_loads [llength [lmap iterm [$root getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]]
    # Supply pins of the new buffers
    global_connect
    puts "scan_en_tree: $created buffers in $level levels; [$root_buffer getName] drives $root_loads of them"
    return $created
}
