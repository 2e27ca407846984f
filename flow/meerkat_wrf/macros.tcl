# ----------------------------------------------------------------------------
# macros.tcl  Partition and bank placement at the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Two rows along the north and south core edges. Every copy faces the band
# with its pin edge, and the mirrored copies bring all four pin groups to the
# vertical center line.
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set filters [instances_of wrf_filter]
if {[llength $filters] != 4} {
    error "macros.tcl: expected four wrf_filter partitions, found [llength $filters]"
}
set filter_width  [um [[[lindex $filters 0] getMaster] getWidth]]
set filter_height [um [[[lindex $filters 0] getMaster] getHeight]]

#        instance    x                                    y                                    orientation
set partition_sites [list \
    u_filter0    $core_x0                              [expr {$core_y1 - $filter_height}]   R0   \
    u_filter1    [expr {$core_x1 - $filter_width}]     [expr {$core_y1 - $filter_height}]   MY   \
    u_filter2    $core_x0                              $core_y0                             MX   \
    u_filter3    [expr {$core_x1 - $filter_width}]     $core_y0                             R180 \
]
foreach {name x y orient} $partition_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros.tcl: no partition $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The eight banks stand at the band's east end, three west of the gather
# and five east of it. Each bank but the two beside the gather is paired
# with a neighbour, the pair facing its left-edge pins across a shared
# channel (MY then R0); the two beside the gather face it with their pins.
#
# Over a bank only M6 runs east to west (its view blocks M1 to M4 and M8 is
# power), so every bank's read data, the row bus, the write data and the
# prediction port cross the banks between their source and the gather on
# about 880 M6 tracks. With four paired banks west of the gather, the cut
# through the one beside it carried the read data of all four besides the
# row bus, about 1,040 nets, and global routing overflowed there by about
# 1,200 tracks (runs 15 to 18). With three, the worst cut on either side
# carries about 800.
#
# The banks are kept off the band's middle, where the partitions' pins, the
# fabric interface below the north gap and the row bus meet. With the banks
# just east of the keep-out, the bank data, the row bus, the partitions'
# outputs and the fill unit all crossed the banks on M6, and global routing
# overflowed (run 12).
set band_y0   [expr {$core_y0 + $filter_height}]
set band_y1   [expr {$core_y1 - $filter_height}]
set keep_east [expr {[um [$die xMin]] + [um [$die dx]] / 3.0 + 12.0}]

set banks [instances_of fakeram_256x128]
if {[llength $banks] != 8} {
    error "macros.tcl: expected eight fakeram_256x128 banks, found [llength $banks]"
}
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# The east gap keeps bank 7 more than 5 um from the die's edge, so that the
# prediction port's M4 pins, which take the band's stretch of the east edge,
# reach their nets in the gap rather than over the bank, and so that the
# gap holds their buffers. With 4 um, 42 of them stood over the bank and
# the longest of their nets ran 161 um from its last buffer to the pin, at
# 328 ps of slew (run 20).
set east_gap     10.0
set pin_channel  8.0
set gather_width 30.0
set bank_y       [expr {floor((($band_y0 + $band_y1 - $bank_height) / 2.0) / 0.048) * 0.048}]

# West to east: a bank with its orientation, or the space before the next
#          bank   orient  space after
set layout {
    0      MY      channel
    1      R0      none
    2      MY      gather
    3      R0      none
    4      MY      channel
    5      R0      none
    6      MY      channel
    7      R0      none
}
set banks_width 0.0
foreach {index orient space} $layout {
    set banks_width [expr {$banks_width + $bank_width}]
    if {$space eq "channel"} {
        set banks_width [expr {$banks_width + $pin_channel}]
    } elseif {$space eq "gather"} {
        set banks_width [expr {$banks_width + $gather_width}]
    }
}
set bank_x0 [expr {floor(($core_x1 - $east_gap - $banks_width) / 0.054) * 0.054}]
if {$bank_x0 < $keep_east} {
    error "macros.tcl: the banks would start at $bank_x0 um, west of the keep-out's east edge"
}

set x $bank_x0
foreach {index orient space} $layout {
    set bank [lindex $banks $index]
    place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orient
    set x [expr {$x + $bank_width}]
    if {$space eq "channel"} {
        set x [expr {$x + $pin_channel}]
    } elseif {$space eq "gather"} {
        set x [expr {$x + $gather_width}]
    }
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

foreach inst [concat $filters $banks] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-36s %-5s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]]]
}
