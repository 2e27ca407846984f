# ----------------------------------------------------------------------------
# port_balance.tcl  Port registers brought toward the mean clock arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, and
# each register on a port path must be clocked within 5% of the period of
# that mean at every corner (45.45 ps for clk_core). The tree balances the
# registers as a whole, so a port register on a short or a long branch can
# fall outside that window.
#
# wrf_port_balance CLOCK TARGET ROUNDS brings each port register of CLOCK
# that is more than TARGET ps from the mean at the slow corner toward it.
# An early register's clock pin moves behind a buffer of
# WRF_PORT_BALANCE_CELL on its own leaf net, one buffer for the early
# registers of each leaf net at their centroid, and a later round adds a
# buffer in series where they are still early. A late register's clock pin
# moves onto the input net of its leaf buffer, or, behind a clock gate, the
# gate's clock pin moves onto the input net of the buffer that drives it,
# with the gate's other registers. A buffer left without loads comes out. It
# returns the number of clock pins moved and lists the registers still
# outside TARGET. The caller legalises the new buffers.
#
# A register behind a balance buffer of an earlier round is moved in the
# buffer's own steps first: where it is late the buffer takes the next
# larger size of WRF_PORT_BALANCE_SIZES, where it is early the next smaller
# one. Only at either end of the list does the register move up again or get
# a buffer in series. On run 28, without the sizes, the 15 registers behind
# one of the footprint unit's clock gates went from late to early when their
# gate moved up, then late behind a new buffer, then early again when they
# moved back onto the gate's net, and ended 35.0 to 36.5 ps early; two of
# clk_fabric's did the same and ended 43.1 ps late.

# The registers that an input port reaches through logic, and those that
# reach an output port through logic, traced in the netlist. The ports
# without a clocked budget are left out: the clocks, the asynchronous
# resets, and the scan and test ports, which sign-off's modes hold.
proc wrf_port_balance_reach {net direction registers_var} {
    upvar $registers_var registers
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {![string match ICG* [$master getName]]} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set next [$other getNet]
                if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
}

proc wrf_port_balance_registers {clock} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match scan_* $name] || [string match rst_* $name] || $name eq "test_mode"
            || [llength [get_clocks -quiet $name]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        wrf_port_balance_reach $net $direction registers
    }
    set pins {}
    foreach name [dict keys $registers] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set clocks [lmap c [get_property $pin clocks] {get_name $c}]
        if {$clock in $clocks} {
            lappend pins $pin
        }
    }
    return $pins
}

proc wrf_port_balance_buffer {name input x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $::env(WRF_PORT_BALANCE_CELL)]
    if {$cell eq "NULL"} {
        error "port_balance.tcl: no master $::env(WRF_PORT_BALANCE_CELL)"
    }
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Each port register's offset from the mean clock arrival, in ps, as
# /opt/signoff/sdc.tcl takes the mean: each register's latency midway
# between early and late, derates included, at the corner
# ::wrf_port_balance_corner where the session has several.
if {![info exists ::wrf_port_balance_corner]} {
    set ::wrf_port_balance_corner slow
}
proc wrf_port_balance_offsets {clock pins} {
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict size $means]} {
        error "port_balance.tcl: $clock has no propagated clock arrival"
    }
    set corner [expr {[dict size $means] == 1 ? [lindex [dict keys $means] 0] : $::wrf_port_balance_corner}]
    if {![dict exists $means $corner]} {
        error "port_balance.tcl: no corner $corner among [dict keys $means]"
    }
    set mean [dict get $means $corner]
    set offsets {}
    foreach pin $pins {
        if {![dict exists $latencies $pin $corner]} {
            error "port_balance.tcl: [get_full_name $pin] has no clock latency"
        }
        lappend offsets [sta::time_sta_ui [expr {[dict get $latencies $pin $corner] - $mean}]]
    }
    return [list [sta::time_sta_ui $mean] $offsets]
}

# ::wrf_port_balance_estimates lists the estimates made, in order: the
# placement's alone by default; on the global routes the placement's first,
# so that the new nets, which have no route yet, get one too.
if {![info exists ::wrf_port_balance_estimates]} {
    set ::wrf_port_balance_estimates {-placement}
}
proc wrf_port_balance_retime {} {
    sta::network_changed
    # The timer's constraints went with the change, the input delays with
    # reference pins among them, so their record in /opt/signoff/sdc.tcl,
    # which refuses a second such delay on a port, is emptied too.
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    set ::clock_tree_built 1
    source $::env(WRF_SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach estimate $::wrf_port_balance_estimates {
        estimate_parasitics $estimate
    }
}

# The balance buffer INST one size up (faster, STEP 1) or down (slower,
# STEP -1) in WRF_PORT_BALANCE_SIZES; 0 where it is at that end of the list
proc wrf_port_balance_step {inst step} {
    set sizes $::env(WRF_PORT_BALANCE_SIZES)
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0} {
        error "port_balance.tcl: [$inst getName] is a [[$inst getMaster] getName], which WRF_PORT_BALANCE_SIZES ($sizes) does not list"
    }
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $sizes]} {
        return 0
    }
    set master [[ord::get_db] findMaster [lindex $sizes $next]]
    if {$master eq "NULL"} {
        error "port_balance.tcl: no master [lindex $sizes $next]"
    }
    $inst swapMaster $master
    return 1
}

proc wrf_port_balance_own {iterm_net} {
    set driver [$iterm_net getFirstOutput]
    if {$driver eq "NULL" || ![string match port_balance_* [[$driver getInst] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

proc wrf_port_balance {clock target rounds} {
    set block [ord::get_db_block]
    set pins [wrf_port_balance_registers $clock]
    if {![llength $pins]} {
        error "port_balance.tcl: no port register of $clock"
    }
    set moved 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [wrf_port_balance_offsets $clock $pins] mean offsets
        set early {}
        set late {}
        foreach pin $pins offset $offsets {
            set iterm [sta::sta_to_db_pin $pin]
            if {$offset < -$target} {
                dict lappend early [[$iterm getNet] getName] $iterm
            } elseif {$offset > $target} {
                lappend late $iterm
            }
        }
        puts [format "port_balance: %s round %d, %d port registers, mean %.1f ps, %d early and %d late by over %.0f ps" \
            $clock $round [llength $pins] $mean [llength [concat {*}[dict values $early]]] [llength $late] $target]
        if {![dict size $early] && ![llength $late]} break
        dict for {name iterms} $early {
            set net [$block findNet $name]
            set own [wrf_port_balance_own $net]
            if {$own ne "NULL" && [wrf_port_balance_step $own -1]} {
                puts "port_balance: [$own getName] slowed to [[$own getMaster] getName] for [llength $iterms] early register(s)"
                incr moved [llength $iterms]
                continue
            }
            set sx 0
            set sy 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
            set count [llength $iterms]
            set index 0
            while {[$block findInst port_balance_${index}] ne "NULL"} {
                incr index
            }
            set new [wrf_port_balance_buffer port_balance_${index} $net \
                [expr {$sx / $count}] [expr {$sy / $count}]]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $new
                incr moved
            }
            puts "port_balance: port_balance_${index} delays $count register(s) of $name"
        }
        set gates {}
        set sources {}
        set stepped {}
        foreach iterm $late {
            set net [$iterm getNet]
            set own [wrf_port_balance_own $net]
            if {$own ne "NULL"} {
                if {[dict exists $stepped [$own getName]]} continue
                if {[wrf_port_balance_step $own 1]} {
                    dict set stepped [$own getName] 1
                    puts "port_balance: [$own getName] sped up to [[$own getMaster] getName] for late register(s)"
                    incr moved
                    continue
                }
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                dict set gates [[$driver getInst] getName] [$driver getInst]
                continue
            }
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                puts "port_balance: [[$iterm getInst] getName] is late and its clock net has no buffer driver"
                continue
            }
            set above [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $above
            dict set sources [[$driver getInst] getName] [$driver getInst]
            incr moved
            puts "port_balance: [[$iterm getInst] getName] advanced onto [$above getName]"
        }
        dict for {name gate} $gates {
            set gate_clock [$gate findITerm CLK]
            set driver [[$gate_clock getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                puts "port_balance: gate $name of late registers has no buffer ahead of it"
                continue
            }
            set above [[[$driver getInst] findITerm A] getNet]
            $gate_clock disconnect
            $gate_clock connect $above
            dict set sources [[$driver getInst] getName] [$driver getInst]
            incr moved
            puts "port_balance: gate $name advanced onto [$above getName]"
        }

        # A buffer whose every load moved up comes out, since the router
        # cannot route a net of its driver alone (DRT-0222)
        dict for {name buffer} $sources {
            set output [[$buffer findITerm Y] getNet]
            set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
            if {$loads || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            puts "port_balance: $name left without loads, removed"
        }
        wrf_port_balance_retime
    }
    lassign [wrf_port_balance_offsets $clock $pins] mean offsets
    foreach pin $pins offset $offsets {
        if {abs($offset) > $target} {
            puts [format "port_balance: %s still %+.1f ps from the mean" [get_full_name $pin] $offset]
        }
    }
    return $moved
}
