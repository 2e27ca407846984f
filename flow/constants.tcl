# ----------------------------------------------------------------------------
# constants.tcl  Fold gates with constant outputs into tie cells
# ----------------------------------------------------------------------------

# Constants across kept modules
#
# Hierarchical synthesis cannot fold a constant that reaches a kept module
# through a port, such as the column bit that is always 0 at H_LANES = 2. The
# flat netlist then holds gates whose outputs never change, some with many
# loads, which repair_design leaves alone and which break the slew limit. The
# timer's constant propagation finds them. Each is replaced by tie cells of
# its output values, the logic left without loads is removed, and the tie
# fanout is repaired again as in the floorplan.
set block [ord::get_db_block]
set db    [ord::get_db]
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port
lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_port
set tiehi [$db findMaster $tiehi_cell]
set tielo [$db findMaster $tielo_cell]

set folded 0
for {set pass 0} {$pass < 10} {incr pass} {
    set constant {}
    foreach cell [get_cells -hierarchical *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {$master eq $tiehi || $master eq $tielo || [$master isSequential] || [$master isBlock]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} continue
        set values {}
        foreach pin $outputs {
            set value [sta::pin_sim_logic_value $pin]
            if {$value ni {0 1}} {
                set values {}
                break
            }
            lappend values [[sta::sta_to_db_pin $pin] getNet] $value
        }
        if {[llength $values]} {
            lappend constant $inst $values
        }
    }
    if {![llength $constant]} break

    foreach {inst values} $constant {
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set index 0
        foreach {net value} $values {
            if {$net eq "NULL"} continue
            set tie [odb::dbInst_create $block [expr {$value ? $tiehi : $tielo}] ${name}_const$index]
            [$tie findITerm [expr {$value ? $tiehi_port : $tielo_port}]] connect $net
            incr index
        }
        incr folded
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ne $tiehi && $master ne $tielo} continue
    set net [[$inst findITerm [expr {$master eq $tiehi ? $tiehi_port : $tielo_port}]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
eliminate_dead_logic
puts "constants: $folded gates with constant outputs replaced by tie cells"

foreach {cell port} [list $tielo_cell $tielo_port $tiehi_cell $tiehi_port] {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
