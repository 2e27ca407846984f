# ----------------------------------------------------------------------------
# views.tcl  LVS netlist and LEF abstract of one level
# ----------------------------------------------------------------------------

set design  $::env(DESIGN_NAME)
set out_dir $::env(WRF_RELEASE_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# LVS netlist
#
# Supply pins, and every physical cell (taps, fill, decap), which
# write_verilog keeps unless -remove_cells names them, because LVS compares
# them with the GDS.
write_verilog -include_pwr_gnd $out_dir/${design}_lvs.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set lef $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file

# The LEF gets SYMMETRY X Y, which write_abstract_lef leaves out, so that
# the chip may mirror the block.
set text [regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;"]

# Monitor keep-out
#
# The top's routing obstructions on M1 to M4 mark the keep-out. Its area is
# cut out of the abstract's obstructions on those layers and the layers
# below them, so that the chip can place the monitor there and route to it.
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$design eq "meerkat_wrf" && [llength [lsort -unique $keep_out]] != 1} {
    error "views.tcl: [llength $keep_out] obstructions on M1, the monitor keep-out is one"
}

proc cut_out {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low  [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
}

if {[llength $keep_out]} {
    set hole [lmap value [lindex $keep_out 0] { expr {double($value) / $dbu} }]
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        switch [$layer getType] {
            ROUTING { set open [expr {[$layer getRoutingLevel] <= 4}] }
            CUT     { set open [expr {[[$layer getUpperLayer] getRoutingLevel] <= 4}] }
            default { set open 1 }
        }
        if {$open} {
            lappend open_layers [$layer getName]
        }
    }
    set lines {}
    set in_obstruction 0
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obstruction && $layer in $open_layers
                  && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [cut_out [list $x0 $y0 $x1 $y1] $hole] {
                lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            }
            continue
        }
        lappend lines $line
    }
    set text [join $lines \n]
    puts [format "views: keep-out (%.3f, %.3f) to (%.3f, %.3f) left open on %s" {*}$hole [join $open_layers ", "]]
}

set file [open $lef w]
puts -nonewline $file $text
close $file
