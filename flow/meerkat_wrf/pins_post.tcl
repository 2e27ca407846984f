# ----------------------------------------------------------------------------
# pins_post.tcl  North pins packed on the M7 tracks nearest the gap
# ----------------------------------------------------------------------------

# The pin placer keeps two tracks between pins, which spreads the north pins
# over nearly all 48 um of their edge, half of them over u_filter0 and
# u_filter1. The global router takes M7 over a partition as blocked (the
# partition's view blocks M1 to M6 and M7 is the top routing layer, see
# grt_pre.tcl), so those pins' nets run along the north edge to the port
# buffers in the gap, where two rows of global-routing cells hold about 40
# horizontal tracks: that was where the global route overflowed. The pins
# keep the placer's order and move onto consecutive free M7 tracks (pins.tcl
# leaves out those beside the straps) centred on the gap, one track apart,
# and the step's database and pin file are written again with them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pins {}
foreach name $::wrf_north_pins {
    set bterm [$block findBTerm $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "pins_post.tcl: $name has [llength $bpins] pin shapes"
    }
    set box [[lindex $bpins 0] getBBox]
    lappend pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pins [lsort -integer -index 1 $pins]

set tracks $::wrf_north_tracks
set count  [llength $pins]
if {[llength $tracks] < $count} {
    error "pins_post.tcl: [llength $tracks] free M7 tracks for $count north pins"
}

# The window of consecutive free tracks whose farther end lies nearest the
# gap's centre
set center $::wrf_north_center
set best ""
for {set first 0} {$first + $count <= [llength $tracks]} {incr first} {
    set reach [expr {max(abs([lindex $tracks $first] - $center), \
        abs([lindex $tracks [expr {$first + $count - 1}]] - $center))}]
    if {$best eq "" || $reach < $best} {
        set best $reach
        set start $first
    }
}

set y [expr {[$die yMax] / double($dbu)}]
foreach pin $pins track [lrange $tracks $start [expr {$start + $count - 1}]] {
    place_pin -pin_name [lindex $pin 0] -layer M7 \
        -location [list [expr {$track / double($dbu)}] $y] -force_to_die_boundary
}
puts [format "pins_post.tcl: %d north pins on M7 from %.3f to %.3f um (gap centre %.3f um)" $count \
    [expr {[lindex $tracks $start] / double($dbu)}] \
    [expr {[lindex $tracks [expr {$start + $count - 1}]] / double($dbu)}] [expr {$center / double($dbu)}]]

orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
