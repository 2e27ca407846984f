# ----------------------------------------------------------------------------
# check_vt.tcl  SLVT share of a level's standard cells
# ----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_SLVT_LIMIT)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Taps, fill and decap are physical only and are not counted.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavor
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
    puts "FAIL  slvt    $level: [llength $unknown] cells of no known threshold flavor, e.g. [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL  slvt    $level: no standard cells in $::env(CHECK_ODB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set text [format "%s: %.1f%% SLVT (%d SLVT, %d LVT, %d RVT of %d cells, %d physical cells not counted), limit %.0f%%" \
    $level $share [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $physical $limit]
if {$share > $limit} {
    puts "FAIL  slvt    $text"
    exit 1
}
puts "PASS  slvt    $text"
