# ----------------------------------------------------------------------------
# ci_check.tcl  Flow faults after global placement
# ----------------------------------------------------------------------------

# The committed SDC is read afresh, so that a constraint matching nothing
# shows. ci_check.ok is written into the results folder only when nothing is
# wrong, because the platform's 'run' target hides the exit status.
source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(WRF_CI_STAGE)
set marker $::env(RESULTS_DIR)/ci_check.ok
file delete -force $marker

set faults {}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {(STA-\d+).*(not found|no valid objects|not allowed)} $line]} {
        lappend faults "constraint: [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_messages [utl::teeStringEnd]
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count]} {
    lappend faults "timing: $count unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    set symmetry [list [[$inst getMaster] getSymmetryX] [[$inst getMaster] getSymmetryY]]
    if {[$inst getOrient] in {MX R180} && ![lindex $symmetry 0]
        || [$inst getOrient] in {MY R180} && ![lindex $symmetry 1]} {
        lappend faults "macro: $name is [$inst getOrient], which its LEF does not allow"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells added since the grid was built join it only at the flow's final
# global_connect, so the stored connection rules are applied first. A supply
# pin that no rule reaches, or a grid shape or macro pin cut off from the
# rest, is a fault. Standard cells are left out of the grid check, because
# they are not on their rows before detailed placement.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend faults "supply: $net_name has no grid"
        continue
    }
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net_name -floorplanning} message]
    set grid_messages [utl::teeStringEnd]
    if {$status || [regexp {PSM-00(38|39|69)} $grid_messages]} {
        lappend faults "supply: $net_name grid is not connected throughout"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set shown [lrange $faults 0 19]
foreach fault $shown {
    puts "ci_check: $fault"
}
if {[llength $faults] > [llength $shown]} {
    puts "ci_check: ... and [expr {[llength $faults] - [llength $shown]}] more"
}
if {[llength $faults]} {
    puts "ci_check: FAILED, [llength $faults] faults in $stage"
} else {
    close [open $marker w]
    puts "ci_check: $stage passed ([llength $macros] macros, supplies VDD and VSS)"
}
