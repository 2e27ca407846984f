# ----------------------------------------------------------------------------
# cts.tcl  Macro clock pins after the top's clock tree
# ----------------------------------------------------------------------------

# Bank and partition clock pins
#
# Each clock pin taken off in cts_setup.tcl joins the net one buffer
# level above the leaf net of the nearest register that shared its net. The
# bank is then clocked ahead of its interface registers by one buffer delay,
# which covers most of its 50 ps input hold time (review finding R3). The
# partitions are placed again by cts_balance.tcl. The list is emptied, so
# cts_repair.tcl only repairs.
set block [ord::get_db_block]
set ::wrf_bank_gate_nets {}
foreach entry $::wrf_detached {
    lassign $entry iterm registers
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach register $registers {
        lassign [[$register getInst] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }

    # Only buffers are climbed, so that an inverter or a clock gate keeps the
    # bank on the net that it shared
    set net [$nearest getNet]
    set levels 0
    while {$levels < $::env(WRF_CTS_ADVANCE)} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input ""
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                set input [$other getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
        incr levels
    }
    $iterm connect $net
    puts [format "cts: %s/%s joins %s, %d level(s) above %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $levels [[$nearest getInst] getName]]

    # A bank of a master in WRF_CTS_BUFFERED gets a buffer of its own, of the
    # cell WRF_CTS_BANK_BUFFER, at its clock pin and driven from the net
    # above that leaf net. The bank then hangs one buffer below the leaf
    # buffer's input, as its registers do, instead of loading the leaf net:
    # with four banks on one leaf net, 83 um apart, the last bank's clock
    # came 176 ps after the leaf buffer's output at FF, and the banks' input
    # hold missed by up to 134 ps after the tree's repair (run 15).
    set master [[$iterm getInst] getMaster]
    if {$::env(WRF_CTS_BANK_BUFFER) ne "" && [$master getName] in $::env(WRF_CTS_BUFFERED)} {
        set leaf [$net getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            error "cts.tcl: [$net getName] has no buffer driver for [[$iterm getInst] getName]"
        }
        set parent [[[$leaf getInst] findITerm A] getNet]
        for {set level 1} {$level < $::env(WRF_CTS_BANK_LEVELS)} {incr level} {
            set above [$parent getFirstOutput]
            if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
            set parent [[[$above getInst] findITerm A] getNet]
        }
        set cell [[ord::get_db] findMaster $::env(WRF_CTS_BANK_BUFFER)]
        if {$cell eq "NULL"} {
            error "cts.tcl: no master $::env(WRF_CTS_BANK_BUFFER)"
        }
        set name [string map {/ _} [[$iterm getInst] getName]]_clkbuf
        set buffer [odb::dbInst_create $block $cell $name]
        set bank_net [odb::dbNet_create $block ${name}_net]
        $bank_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $bank_net
        $iterm disconnect
        $iterm connect $bank_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s drives %s/%s from %s, above %s" $name [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$parent getName] [[$leaf getInst] getName]]

        # The bank's output gates hang on the bank's own buffer, so that the
        # bank and its output registers share their clock path up to it and
        # the registers follow the bank by the gate's delay. On the gates'
        # tree they were reached over nets of up to 250 um from the band's
        # middle, which the global route clocked 55 to 100 ps later than the
        # tree stage's estimate (run 19).
        if {$::env(WRF_CTS_BANK_GATES) && [regexp {u_bank([0-9]+)/} [[$iterm getInst] getName] -> bank]} {
            set moved 0
            foreach gate [$block getInsts] {
                if {![string match ICG* [[$gate getMaster] getName]]} continue
                if {![regexp "^u_gather/g_bank_out\\\\?\\\[$bank\\\\?\\\]\\.u_out_gate/" [$gate getName]]} continue
                set clock [$gate findITerm CLK]
                lappend ::wrf_bank_gate_nets [[$clock getNet] getName]
                $clock disconnect
                $clock connect $bank_net
                incr moved
            }
            puts [format "cts: %d output gates of bank %s on %s" $moved $bank [$bank_net getName]]
        }
    }
}
global_connect
set ::wrf_detached {}

# Gate-tree buffers left without loads by the moves above come out, up to
# the first net that still has a load
set count 0
set nets [lsort -unique $::wrf_bank_gate_nets]
while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr count
    if {$input ne "NULL"} {
        lappend nets [$input getName]
    }
}
puts "cts: $count gate-tree buffers without loads removed"

source $::env(WRF_FLOW)/clock_leaves.tcl
source $::env(WRF_FLOW)/meerkat_wrf/cts_balance.tcl
source $::env(WRF_FLOW)/cts_repair.tcl

set ::env(WRF_ARRIVALS_STAGE) 4_cts
source $::env(WRF_FLOW)/clock_arrivals.tcl
