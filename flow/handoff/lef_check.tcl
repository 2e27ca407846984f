# ----------------------------------------------------------------------------
# lef_check.tcl  Load a level's abstract and place one instance
# ----------------------------------------------------------------------------

set design   $::env(WRF_LEF_DESIGN)
set lef      $::env(WRF_LEF_FILE)
set netlist  $::env(WRF_LEF_NETLIST)
set top_layer $::env(WRF_LEF_TOP_LAYER)
set failures 0

proc fail {text} {
    puts "FAIL  lef_check $::design: $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
read_lef $::env(WRF_LEF_TECH)
if {[catch {read_lef $lef} message]} {
    puts "FAIL  lef_check $design: $lef: $message"
    exit 1
}
set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL  lef_check $design: $lef has no macro $design"
    exit 1
}
set dbu    [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
    fail "class [$master getType], size $width x $height"
}
if {![$master getSymmetryX] || ![$master getSymmetryY]} {
    fail "no SYMMETRY X Y, so the chip can't mirror it"
}

# ----------------------------------------------------------------------------
# Pins against the netlist's ports
# ----------------------------------------------------------------------------
set file [open $netlist]
set head [read $file 400000]
close $file
set ports {}
foreach {match range high low name} [regexp -all -inline \
        {\n\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $head] {
    if {$range eq ""} {
        lappend ports $name
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}
if {[llength $ports] == 0} {
    fail "no ports read from $netlist"
}
foreach port $ports {
    set term [$master findMTerm $port]
    if {$term eq "NULL"} {
        fail "no pin $port"
        continue
    }
    set shapes 0
    foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
    }
    if {$shapes == 0} {
        fail "pin $port has no shape"
    }
}
foreach {supply kind} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $supply]
    if {$term eq "NULL" || [$term getSigType] ne $kind || [llength [$term getMPins]] == 0} {
        fail "no $kind pin $supply"
    }
}
puts "lef_check $design: [llength $ports] signal pins, [llength [$master getMTerms]] pins in all"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every routing layer up to the level's top routing layer is covered over the
# whole outline, except the monitor keep-out on M1 to M4 at the top, which
# must be left open there and covered above.
source $::env(WRF_HANDOFF)/layer_rules.tcl
if {[lindex [split $wrf_layers($design,signal) -] end] ne $top_layer} {
    fail "layer_rules.tcl routes signals on $wrf_layers($design,signal), the flow up to $top_layer"
}
set keep_out {}
if {$design eq "meerkat_wrf"} {
    set keep_out [lmap value $wrf_keep_out { expr {round($value * $dbu)} }]
}
# The bloated obstruction ends where the level's shapes end, inside its
# edge margin of 1.08 um, so the area inside that margin is judged.
set edge [expr {round(1.08 * $dbu)}]
set inner [list $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set last_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $last_level} continue
    set area 0.0
    set in_hole 0.0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set area [expr {$area + [overlap $rect $inner]}]
        if {[llength $keep_out]} {
            set in_hole [expr {$in_hole + [overlap $rect $keep_out]}]
        }
    }
    lassign $inner x0 y0 x1 y1
    set needed [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[llength $keep_out] && [$layer getRoutingLevel] <= 4} {
        set needed [expr {$needed - [overlap $keep_out $inner]}]
        if {$in_hole > 0} {
            fail "[$layer getName] obstructed inside the monitor keep-out"
        }
    } elseif {[llength $keep_out] && $in_hole < [overlap $keep_out $inner]} {
        fail "[$layer getName] open over the monitor keep-out"
    }
    if {$area < 0.999 * $needed} {
        fail [format "[$layer getName] obstructs %.1f%% of the area it must cover" \
            [expr {100.0 * $area / $needed}]]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip lef_check]
set margin [expr {10 * $dbu}]
foreach {name x orient} [list u_${design}_r0 $margin R0 u_${design}_my [expr {2 * $margin + $width}] MY] {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $margin
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box getDX] != $width || [$box getDY] != $height || [$box xMin] != $x || [$box yMin] != $margin} {
        fail "$name is placed at ([$box xMin], [$box yMin]) with size [$box getDX] x [$box getDY]"
    }
    set outside 0
    foreach term [$inst getITerms] {
        set pin_box [$term getBBox]
        if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]
            || [$pin_box yMin] < [$box yMin] || [$pin_box yMax] > [$box yMax]} {
            incr outside
        }
    }
    if {$outside} {
        fail "$name has $outside pins outside its outline"
    }
}

if {$failures} {
    exit 1
}
puts [format "PASS  lef_check %s: %.3f x %.3f um, %d pins, placed at R0 and MY" $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]
