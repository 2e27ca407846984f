# ----------------------------------------------------------------------------
# bad_wires.tcl  Database copy with wires that break the targets
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc probe_wire {name layer x0 y0 x1 y1} {
    global block tech
    set net [odb::dbNet_create $block $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

# M2 through the middle of the keep-out, and a signal on M8 beside it
set x [expr {[$die xMin] + [$die dx] / 3}]
set y [expr {[$die yMin] + [$die dy] / 2}]
probe_wire keepout_probe M2 [expr {$x - 2000}] $y [expr {$x + 2000}] $y
probe_wire layer_probe   M8 [expr {$x + 40000}] $y [expr {$x + 44000}] $y

write_db $::env(CHECK_BAD_ODB)
