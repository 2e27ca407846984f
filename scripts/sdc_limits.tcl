# ----------------------------------------------------------------------------
# sdc_limits.tcl  The SDC's slew, capacitance and fanout limits on a routed level
# ----------------------------------------------------------------------------
#
# One session for each level, corner and mode: the cells' Liberty of the
# corner, the level's final netlist, the parasitics that sign-off extracted
# at that corner, and the level's own SDC in that mode. Every pin is held to
# the limit that the SDC gives it, among them the limit on clock paths
# (set_max_transition -clock_path), which is tighter than the design's.
# The timer's own violator report is read back line by line; a line that
# does not parse, a missing report section or a net without parasitics
# fails the run.

set level  $::env(LIMITS_LEVEL)
set corner $::env(LIMITS_CORNER)
set mode   $::env(LIMITS_MODE)
set label  "$level $corner $mode"

set failures 0

proc fail {text} {
    global failures label
    incr failures
    puts "FAIL  sdc_limits  $label  $text"
}

proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

set extra [expr {[info exists ::env(LIMITS_EXTRA_SDC)] ? $::env(LIMITS_EXTRA_SDC) : ""}]
foreach path [concat $::env(LIMITS_LIBS) $::env(LIMITS_NETLIST) $::env(LIMITS_SPEF) $::env(LIMITS_SDC) $extra] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {$failures} {
    exit 1
}

foreach lib $::env(LIMITS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LIMITS_NETLIST)
link_design $level

set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   [expr {$corner eq "FF" ? "fast" : "slow"}]
set ::SIGNOFF_MODE   $mode
set ::clock_tree_built 1
set ::env(WRF_CONSTRAINTS) [file dirname $::env(LIMITS_SDC)]
source $::env(LIMITS_SDC)
foreach sdc $extra {
    source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LIMITS_SPEF)

# Drivers with a load and without parasitics would read too little slew.
set unannotated 0
set section ""
set summaries 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name]} {
        set section unannotated
        incr summaries
        continue
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
        set section partial
        incr summaries
        incr unannotated $count
        continue
    }
    if {$name eq "" || $section ne "unannotated"} continue
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
        incr unannotated
    }
}
if {$summaries != 2} {
    fail "no annotation summary from report_parasitic_annotation"
}
if {$unannotated > $::env(LIMITS_UNANNOTATED_MAX)} {
    fail "$unannotated drivers with a load and without parasitics, at most $::env(LIMITS_UNANNOTATED_MAX)"
}

# The SDC's limits on clock paths, by clock, from the constraints as the
# timer holds them. Every set_max_transition line must parse.
write_sdc -no_timestamp $::env(LIMITS_REPORT).sdc
set file [open $::env(LIMITS_REPORT).sdc]
set sdc_text [read $file]
close $file
set clock_limits {}
foreach line [split $sdc_text "\n"] {
    if {![string match "set_max_transition *" $line]} continue
    if {[regexp {^set_max_transition\s+-?[0-9.]+\s+\[current_design\]$} $line]} continue
    if {![regexp {^set_max_transition\s+-clock_path\s+(-?[0-9.]+)\s+\[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
        fail "unparsed line of the constraints as read: $line"
        continue
    }
    foreach name $names {
        dict set clock_limits $name $value
    }
}
if {![dict size $clock_limits]} {
    fail "the constraints set no slew limit on clock paths"
}

# Violators, one line per pin: name, limit, value, slack (VIOLATED).
set report $::env(LIMITS_REPORT)
set text [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2}]
set file [open $report w]
puts $file $text
close $file

set over {}
set kind ""
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match ---* $line] || [string match "Pin *Limit*" $line]} continue
    # The timer's one known warning at the top, which it prints with each
    # report there: clk_lite's divider lies outside the block, so no path
    # leads to it from clk_core. The rule in scripts/checks.mk allows the
    # same line in the log.
    if {$line eq "Warning 1062: generated clock clk_lite source pin clk_lite missing paths from master clock clk_core."} continue
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set kind [lindex $line 1]
        continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
        fail "unparsed line of report_check_types: $line"
        continue
    }
    if {$kind eq ""} {
        fail "violator outside a section: $line"
        continue
    }
    set clock_pin 0
    set object [get_pins -quiet $pin]
    if {$object ne "" && [sta::is_clock $object]} {
        set clock_pin 1
    }
    lappend over [list $kind $pin $limit $value $clock_pin]
}

# The timer holds the pins of a propagated clock network to the design's
# limit, not the clock-path one (OpenSTA's slew check takes the clock-path
# limit for ideal clock pins alone), so every clock pin of a leaf cell is
# held to the clock-path limit of its clocks here. The clock port's net is
# covered by the input pin of the cell that it drives.
set listed {}
foreach item $over {
    dict set listed [lindex $item 1] 1
}
set clock_pins 0
foreach cell [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        incr clock_pins
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_full_name $clock]
            if {[dict exists $clock_limits $name]
                && ($limit eq "" || [dict get $clock_limits $name] < $limit)} {
                set limit [dict get $clock_limits $name]
            }
        }
        if {$limit eq ""} continue
        set value [get_property $pin slew_max]
        if {$value > $limit} {
            set name [get_full_name $pin]
            if {[dict exists $listed $name]} continue
            lappend over [list slew $name [format %.2f $limit] [format %.2f $value] 1]
        }
    }
}
if {!$clock_pins} {
    fail "no pin of a clock network found"
}
puts "      sdc_limits  $label  $clock_pins clock pins held to the clock-path limit ([join [lmap {c v} $clock_limits {format "%s %s" $c $v}] {, }])"

set clock_count 0
foreach item $over {
    incr clock_count [lindex $item 4]
}
foreach item [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
    lassign $item kind pin limit value clock_pin
    puts [format "      sdc_limits  %s  %s %s %s, at most %s%s" $label $kind $pin $value $limit \
        [expr {$clock_pin ? " (clock path)" : ""}]]
}
if {[llength $over]} {
    fail "[llength $over] pins over the SDC's limits, $clock_count of them on clock paths (report: $report)"
}
if {$failures} {
    exit 1
}
puts "PASS  sdc_limits  $label  no pin over the SDC's slew, capacitance or fanout limits"
exit 0
