# ----------------------------------------------------------------------------
# cts_setup.tcl  Clock wire estimate and macro clock pins before CTS
# ----------------------------------------------------------------------------

# Clock wire estimate
#
# The platform estimates clock wires at about 51 ohm/um. Nets above the last
# buffer level are routed on the layers in WRF_CLOCK_LAYERS, so the tree is
# built for the lower of them.
set clock_layers [split $::env(WRF_CLOCK_LAYERS) -]
set_wire_rc -clock -layer [lindex $clock_layers 0]

# Macro clock pins
#
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and multiplies the hold buffers at their inputs. The
# clock pins of the masters in WRF_CTS_DETACH are taken off their nets here,
# and cts_repair.tcl joins each to the leaf net of the nearest register that
# shared its net.
set block [ord::get_db_block]
set ::wrf_detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(WRF_CTS_DETACH)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} continue

        set registers {}
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend registers $other
            }
        }
        if {![llength $registers]} {
            error "cts_setup.tcl: [$inst getName] shares its clock net [$net getName] with no register"
        }
        lappend ::wrf_detached [list $iterm $registers]
        $iterm disconnect
        puts [format "cts_setup: %s/%s taken off %s, which has %d registers" \
            [$inst getName] [[$iterm getMTerm] getName] [$net getName] [llength $registers]]
    }
}

# Clock gates of the level, where it places them itself
if {[info exists ::env(WRF_CTS_GATES)]} {
    source $::env(WRF_CTS_GATES)
}

# Clock trunk of the level, where it builds one
if {[info exists ::env(WRF_CTS_TRUNK)]} {
    source $::env(WRF_CTS_TRUNK)
}

# Legalizing after the tree
#
# The top's rows above and below the banks are a few microns high, and the
# stock search of 500 sites and 100 rows found no room there for one buffer
# that the tree had pushed aside. Where WRF_DPL_MAX_DISPLACEMENT is given,
# every later detailed_placement of the stage searches that far.
if {[info exists ::env(WRF_DPL_MAX_DISPLACEMENT)] && [info commands wrf_detailed_placement] eq ""} {
    rename detailed_placement wrf_detailed_placement
    proc detailed_placement {args} {
        wrf_detailed_placement -max_displacement $::env(WRF_DPL_MAX_DISPLACEMENT) {*}$args
    }
}
