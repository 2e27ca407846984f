# ----------------------------------------------------------------------------
# clock_leaves.tcl  Final buffers' nets to clock gates as leaf nets
# ----------------------------------------------------------------------------

# The router holds every clock net that clocks no register to the clock
# layers, and a clock gate's clock pin is no register's. The nets of the
# final buffers that drive only gates are below the last buffer level, so
# they are marked as signal nets and take any layer, as the nets of the
# final buffers that drive registers do. Held to M6-M7, such nets of 20
# gates were routed at 2.2 to 4.8 times their half-perimeter (run 18).
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set gates_only 1
    foreach iterm $loads {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gates_only 0
            break
        }
    }
    if {$gates_only} {
        $net setSigType SIGNAL
        incr released
    }
}
puts "clock_leaves: $released final buffer nets to clock gates marked as leaf nets"
