# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets of a level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
    wrf_filter {
        max_utilization  53.0
        min_layer        M2
        max_layer        M6
        supply_layer     M6
        pin_layer        M5
        pin_edge         south
        scan_chains      {clk_core {0 1 2 3 4 5}}
    }
    meerkat_wrf {
        max_utilization  {}
        min_layer        M2
        max_layer        M7
        supply_layer     M9
        pin_layer        {}
        pin_edge         {}
        scan_chains      {clk_core {24 25 26 27 28 29} clk_lite {30} clk_fabric {31}}
    }
}

# Level, database and flow configuration
set failures 0
set level $::env(CHECK_LEVEL)
set goal  [dict get $targets $level]

proc pass {name text} {
    puts [format "PASS  %-22s %s" $name $text]
}

proc fail {name text} {
    global failures
    incr failures
    puts [format "FAIL  %-22s %s" $name $text]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

foreach {name key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
    set wanted [dict get $goal $key]
    if {![dict exists $settings $name]} {
        fail layers "$name is not set in $::env(CHECK_CONFIG)"
    } elseif {[dict get $settings $name] ne $wanted} {
        fail layers "$name is [dict get $settings $name], the plan gives $wanted"
    } else {
        pass layers "$name $wanted"
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set max_level [[$tech findLayer [dict get $goal max_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $goal supply_layer]] getRoutingLevel]

# Utilization: cells with taps, and macros, over the core
set cell_area 0.0
set unplaced  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set limit [dict get $goal max_utilization]
if {[llength $unplaced]} {
    fail placed "[llength $unplaced] instances are not placed, e.g. [lindex $unplaced 0]"
} else {
    pass placed "every instance is placed"
}
if {$limit eq ""} {
    pass utilization [format "%.1f%% (no target at this level)" $utilization]
} elseif {$utilization > $limit} {
    fail utilization [format "%.1f%% over the %.1f%% target" $utilization $limit]
} else {
    pass utilization [format "%.1f%% of %.0f um2, target %.1f%% on the final database" \
        $utilization $core_area $limit]
}

# Straight pieces of a routed wire as {layer x0 y0 x1 y1}. A via or patch
# gives a piece of no length on its layer. Deleting decoders crashed
# openroad here, so one decoder serves every wire.
set decoder [odb::dbWireDecoder]

proc wire_segments {wire} {
    global decoder
    set segments {}
    if {$wire eq "NULL"} {
        return $segments
    }
    $decoder begin $wire
    set previous {}
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} break
        set layer [$decoder getLayer]
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lappend segments [list $layer {*}$previous {*}$point]
            }
            set previous $point
        } elseif {[llength $previous] && $code in [list $odb::dbWireDecoder_VIA \
                $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]} {
            lappend segments [list $layer {*}$previous {*}$previous]
        }
    }
    return $segments
}

# Layers in the database
set high {}
foreach net [$block getNets] {
    set wanted [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $max_level}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $wanted} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    foreach segment [wire_segments [$net getWire]] {
        lassign $segment layer
        if {[$layer getRoutingLevel] > $wanted} {
            lappend high "[$net getName] on [$layer getName]"
            break
        }
    }
}
if {[llength $high]} {
    fail layers "[llength $high] nets above their top layer, e.g. [lindex $high 0]"
} else {
    pass layers "no signal above [dict get $goal max_layer], no supply above [dict get $goal supply_layer]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Wanted side and layer of each signal pin
proc pin_rule {level name} {
    if {$level eq "wrf_filter"} {
        return {south M5}
    }
    switch -glob -- $name {
        desc_*      { return {west {}} }
        lite_*      { return {west {}} }
        pred_*      { return {east {}} }
        axi_*       { return {north M7} }
        clk_fabric  { return {north M7} }
        default     {
            # Scan ports of the chains through the eastern partitions
            if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> dir bit]
                && (($bit >= 6 && $bit <= 11) || ($bit >= 18 && $bit <= 23))} {
                return {east {}}
            }
            return {west {}}
        }
    }
}

set wrong {}
set supply_wrong {}
set north_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [pin_layers $bterm]
        if {[llength $layers] == 0 || [lsearch -exact -not $layers [dict get $goal supply_layer]] >= 0} {
            lappend supply_wrong "$name on {$layers}"
        }
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign [pin_rule $level $name] side layer
    set sides [pin_side $bterm]
    set layers [pin_layers $bterm]
    if {$side ni $sides} {
        lappend wrong "$name on {$sides}, wanted $side"
    } elseif {$layer ne "" && $layers ne $layer} {
        lappend wrong "$name on {$layers}, wanted $layer"
    }
    if {$side eq "north"} {
        set box [$bterm getBBox]
        lappend north_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
if {[llength $wrong]} {
    fail pins "[llength $wrong] pins off their edge or layer, e.g. [lrange $wrong 0 2]"
} else {
    pass pins "every signal pin on its edge and layer"
}
if {[llength $supply_wrong]} {
    fail supply_pins "supply pins off [dict get $goal supply_layer]: $supply_wrong"
} elseif {$level eq "wrf_filter"} {
    pass supply_pins "supply pins on [dict get $goal supply_layer]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$level eq "wrf_filter"} {
    # Window buffers: north edge, pin edges facing each other
    set windows [instances_of fakeram7_64x256]
    if {[llength $windows] != 2} {
        fail macros "[llength $windows] window buffers, wanted 2"
    } else {
        lassign $windows west east
        if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
            lassign [list $east $west] west east
        }
        set problems {}
        if {[$west getOrient] ne "MY"} { lappend problems "[$west getName] is [$west getOrient], wanted MY" }
        if {[$east getOrient] ne "R0"} { lappend problems "[$east getName] is [$east getOrient], wanted R0" }
        foreach inst $windows {
            set below [microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
            if {$below < 0 || $below >= 0.27} {
                lappend problems [format "%s stands %.3f um below the north core edge" [$inst getName] $below]
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lappend problems "[$inst getName] is [$inst getPlacementStatus]"
            }
        }
        if {[llength $problems]} {
            fail macros [join $problems "; "]
        } else {
            pass macros "window buffers MY and R0 on the north edge, pins facing the channel"
        }
    }
} else {
    # Partitions: orientation, edge and column gap
    set wanted {
        u_filter0 {R0   north west}
        u_filter1 {MY   north east}
        u_filter2 {MX   south west}
        u_filter3 {R180 south east}
    }
    set problems {}
    set partitions [dict create]
    foreach inst [instances_of wrf_filter] {
        dict set partitions [$inst getName] $inst
    }
    dict for {name rule} $wanted {
        if {![dict exists $partitions $name]} {
            lappend problems "$name is missing"
            continue
        }
        set inst [dict get $partitions $name]
        lassign $rule orient row column
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            lappend problems "$name is [$inst getOrient], wanted $orient"
        }
        set edge_y [expr {$row eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
        set edge_x [expr {$column eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        if {[microns $edge_y] > 2.0 || [microns $edge_x] > 2.0} {
            lappend problems [format "%s stands %.2f and %.2f um from its edges" $name \
                [microns $edge_y] [microns $edge_x]]
        }
    }
    set gap_center {}
    foreach {west east} {u_filter0 u_filter1 u_filter2 u_filter3} {
        if {![dict exists $partitions $west] || ![dict exists $partitions $east]} continue
        set gap [microns [expr {[[[dict get $partitions $east] getBBox] xMin] - [[[dict get $partitions $west] getBBox] xMax]}]]
        if {$gap > 12.0 || $gap < 0} {
            lappend problems [format "gap between %s and %s is %.2f um" $west $east $gap]
        }
        if {$west eq "u_filter0"} {
            set gap_center [microns [expr {([[[dict get $partitions $east] getBBox] xMin] + [[[dict get $partitions $west] getBBox] xMax]) / 2}]]
        }
    }
    if {[llength $problems]} {
        fail partitions [join $problems "; "]
    } else {
        pass partitions "four partitions in place, gaps at most 12 um"
    }

    # AXI4 pins within 48 um centered on the north gap
    if {$gap_center ne "" && [llength $north_x]} {
        set spread [tcl::mathfunc::max {*}[lmap x $north_x {expr {abs($x - $gap_center)}}]]
        if {$spread > 24.0} {
            fail axi_pins [format "north pins reach %.1f um from the gap center, at most 24" $spread]
        } else {
            pass axi_pins [format "north pins within %.1f um of the gap center" $spread]
        }
    }

    # Pin access over macros
    #
    # A pin over a partition or bank must reach its net above the layers that
    # the macro blocks. On a placed database its track must stay clear of the
    # top's straps on the pin's layer; once routed, no wire of its net may
    # run on a blocked layer inside the macro.
    set clearance [expr {round([dict get $settings WRF_PIN_STRAP_CLEARANCE] * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set width  [$master getWidth]
        set height [$master getHeight]
        set flip_x [expr {[$inst getOrient] in {MY R180}}]
        set flip_y [expr {[$inst getOrient] in {MX R180}}]
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            fail pin_access "[$inst getName] is [$inst getOrient], which the check does not read"
        }
        set top_level 0
        set blocked {}
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            set x0 [expr {$flip_x ? $width - [$obstruction xMax] : [$obstruction xMin]}]
            set x1 [expr {$flip_x ? $width - [$obstruction xMin] : [$obstruction xMax]}]
            set y0 [expr {$flip_y ? $height - [$obstruction yMax] : [$obstruction yMin]}]
            set y1 [expr {$flip_y ? $height - [$obstruction yMin] : [$obstruction yMax]}]
            lappend blocked [list [$layer getRoutingLevel] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
        lappend macros [list $inst $box $top_level $blocked]
    }
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend straps $shape
                }
            }
        }
    }
    set problems {}
    set routed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        if {[llength [$bterm getBPins]] == 0} continue
        set pin [$bterm getBBox]
        set pin_layer [lindex [pin_layers $bterm] 0]
        set level [[$tech findLayer $pin_layer] getRoutingLevel]
        set vertical [expr {"north" in [pin_side $bterm] || "south" in [pin_side $bterm]}]
        set edge_reach [expr {round(5.0 * $dbu)}]
        foreach macro $macros {
            lassign $macro inst box top_level
            set at_edge [expr {[$box xMin] - [$pin xMax] < $edge_reach && [$pin xMin] - [$box xMax] < $edge_reach
                               && [$box yMin] - [$pin yMax] < $edge_reach && [$pin yMin] - [$box yMax] < $edge_reach}]
            set over [expr {$at_edge && ($vertical ? [$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]
                                                   : [$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax])}]
            if {!$over} continue
            if {$level <= $top_level} {
                lappend problems "[$bterm getName] on $pin_layer over [$inst getName]"
                continue
            }
            foreach shape $straps {
                if {[$shape getTechLayer] ne [$tech findLayer $pin_layer]} continue
                set near [expr {$vertical
                    ? [$shape xMin] - $clearance < [$pin xMax] && [$shape xMax] + $clearance > [$pin xMin]
                      && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]
                    : [$shape yMin] - $clearance < [$pin yMax] && [$shape yMax] + $clearance > [$pin yMin]
                      && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]}]
                if {$near} {
                    lappend problems [format "%s within %.2f um of a strap over %s" [$bterm getName] \
                        [microns $clearance] [$inst getName]]
                    break
                }
            }
        }
        # A macro's own pin on the net may be reached inside its outline
        set reach [expr {round(1.0 * $dbu)}]
        set own_pins {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                lappend own_pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
        foreach segment [wire_segments [[$bterm getNet] getWire]] {
            set routed 1
            lassign $segment layer ax ay bx by
            set at_pin 0
            foreach own $own_pins {
                lassign $own px0 py0 px1 py1
                if {min($ax, $bx) >= $px0 && max($ax, $bx) <= $px1 && min($ay, $by) >= $py0 && max($ay, $by) <= $py1} {
                    set at_pin 1
                }
            }
            if {$at_pin} continue
            set hit ""
            foreach macro $macros {
                lassign $macro inst box top_level blocked
                foreach shape $blocked {
                    lassign $shape level x0 y0 x1 y1
                    if {$level == [$layer getRoutingLevel]
                        && min($ax, $bx) < $x1 && max($ax, $bx) > $x0 && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
                        set hit [format "%s routed on %s over %s's blockage at (%.2f, %.2f)" [$bterm getName] \
                            [$layer getName] [$inst getName] [microns $ax] [microns $ay]]
                        break
                    }
                }
                if {$hit ne ""} break
            }
            if {$hit ne ""} {
                lappend problems $hit
                break
            }
        }
    }
    set problems [lsort -unique $problems]
    if {[llength $problems]} {
        fail pin_access "[llength $problems] pins cross a macro below its top layer, e.g. [lrange $problems 0 2]"
        foreach problem [lsearch -all -inline $problems *routed*] {
            puts "      $problem"
        }
    } else {
        pass pin_access [format "no pin crosses a macro below its top layer, %d macros%s" [llength $macros] \
            [expr {$routed ? ", routed" : ", placed"}]]
    }

    # Keep-out for the process and aging monitor
    set side [expr {round(24.0 * $dbu)}]
    set center_x [expr {[$die xMin] + [$die dx] / 3}]
    set center_y [expr {[$die yMin] + [$die dy] / 2}]
    set x0 [expr {$center_x - $side / 2}]
    set y0 [expr {$center_y - $side / 2}]
    set x1 [expr {$x0 + $side}]
    set y1 [expr {$y0 + $side}]
    set problems {}
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            lappend problems "row [$row getName]"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend problems "instance [$inst getName]"
            break
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] <= 4 && ![$shape isVia]
                    && [overlaps $shape $x0 $y0 $x1 $y1]} {
                    lappend problems "[$net getName] on [$layer getName]"
                    break
                }
            }
        }
        foreach segment [wire_segments [$net getWire]] {
            lassign $segment layer ax ay bx by
            if {[$layer getRoutingLevel] <= 4 && [$layer getRoutingLevel] > 0
                && min($ax, $bx) < $x1 && max($ax, $bx) > $x0 && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
                lappend problems "[$net getName] routed on [$layer getName]"
                break
            }
        }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4} {
        if {$layer ni $covered} {
            lappend problems "no $layer routing blockage"
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend problems "no placement blockage"
    }
    if {[llength $problems]} {
        fail keepout [join $problems "; "]
    } else {
        pass keepout [format "24 x 24 um at (%.2f, %.2f) clear of rows, cells and M1-M4" \
            [microns $x0] [microns $y0]]
    }

    # Banks east of the keep-out
    set banks [instances_of fakeram_256x128]
    set west_banks [lmap inst $banks {expr {[[$inst getBBox] xMin] < $x1 ? [$inst getName] : [continue]}}]
    if {[llength $banks] != 8} {
        fail banks "[llength $banks] banks, wanted 8"
    } elseif {[llength $west_banks]} {
        fail banks "banks west of the keep-out's east edge: $west_banks"
    } else {
        pass banks "eight banks east of the keep-out"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is traced from its scan_in port through buffers and inverters to
# each SI pin in turn, and from each flop's QN to the next SI or to scan_out.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc reached {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver] || [string match CKINV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set on_chain [dict create]
set problems {}
dict for {clock chains} [dict get $goal scan_chains] {
    foreach chain $chains {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        if {$in_port eq "NULL"} {
            lappend problems "no port scan_in\[$chain\]"
            continue
        }
        set next [reached [$in_port getNet]]
        set length 0
        set roots {}
        while {1} {
            if {[llength $next] != 1} {
                lappend problems "chain $chain forks or breaks after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    lappend problems "chain $chain ends at $item"
                }
                break
            }
            if {[dict exists $on_chain $item]} {
                lappend problems "chain $chain loops at [$item getName]"
                break
            }
            dict set on_chain $item $chain
            incr length
            dict set roots [clock_root [[$item findITerm CLK] getNet]] 1
            set next [reached [[$item findITerm QN] getNet]]
        }
        if {[dict keys $roots] ne [list $clock]} {
            lappend problems "chain $chain is clocked from {[dict keys $roots]}, wanted $clock"
        }
        puts [format "      chain %2d  %-10s %6d flops" $chain $clock $length]
    }
}

# Reset synchronizer flops have an asynchronous reset and no scan twin. They
# are bypassed by test_mode, so they stay off the chains.
set missing {}
set synchronizers 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    incr flops
    if {[dict exists $on_chain $inst]} continue
    if {[string match DFFASRHQN* [$master getName]]} {
        incr synchronizers
    } else {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    lappend problems "[llength $missing] of $flops flops on no chain, e.g. [lrange $missing 0 2]"
}
if {[llength $problems]} {
    fail scan [join $problems "; "]
} else {
    set count [llength [concat {*}[dict values [dict get $goal scan_chains]]]]
    pass scan [format "%d of %d flops on %d chains, each in one clock domain, %d reset synchronizer flops off" \
        [dict size $on_chain] $flops $count $synchronizers]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
