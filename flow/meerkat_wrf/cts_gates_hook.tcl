# ----------------------------------------------------------------------------
# cts_gates_hook.tcl  Clock gates moved onto the register tree
# ----------------------------------------------------------------------------

# The tree builder gives the clock gates a tree of their own beside the
# registers' one, and its last nets ran up to 270 um between the band's
# middle and the banks, which global routing took 2.3 times as long on M6
# and M7 (run 18, trials t18e and t18f). Each gate is moved instead onto the
# input net of the register tree's leaf buffer nearest it, in the gate's own
# clock, so that it hangs one level up beside that leaf and its registers
# come level with the leaf's. The gate tree's buffers, left driving
# nothing, are removed.
set block [ord::get_db_block]

proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [$net getName]
        }
        set net $input
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

# Register tree leaves: buffers whose net clocks a register
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set clocks_register 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            set clocks_register 1
            break
        }
    }
    if {!$clocks_register} continue
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $input [clock_root $input] $x $y]
}

# Gates moved to the nearest leaf of their clock
set moved 0
set vacated {}
set gone [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    if {[$clk getNet] eq "NULL"} continue
    set root [clock_root [$clk getNet]]
    lassign [$inst getLocation] gx gy
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_root x y
        if {$leaf_root ne $root} continue
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best eq [$clk getNet]} continue
    lappend vacated [$clk getNet]
    $clk disconnect
    $clk connect $best
    incr moved
}

# Gate tree buffers left driving nothing, from the gates' old nets upwards
set removed 0
while {[llength $vacated]} {
    set vacated [lassign $vacated net]
    if {[dict exists $gone [$net getId]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    dict set gone [$net getId] 1
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend vacated $input
    }
}
puts "cts_gates_hook: $moved clock gates moved onto the register tree, $removed buffers removed"
