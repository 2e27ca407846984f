# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set label  "$corner $mode"

set failures 0

proc fail {text} {
    global failures label
    incr failures
    puts "FAIL  flat_timing  $label  $text"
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

# A missing input stops the run before anything is read.
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_FILTER_SPEF) \
    $::env(FLAT_SDC) $::env(FLAT_SIGNOFF_SDC)]
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {$failures} {
    exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Only the cells' Liberty is read, never the partition's abstract, so that
# every partition instance is timed from its own gates.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design meerkat_wrf

set instances [get_cells -quiet $::env(FLAT_INSTANCES)]
if {[llength $instances] != [llength $::env(FLAT_INSTANCES)]} {
    fail "found [llength $instances] of the partition instances $::env(FLAT_INSTANCES)"
}
foreach instance $instances {
    if {[get_property $instance is_hierarchical] ne "1"} {
        fail "[get_full_name $instance] is a leaf cell, not the partition's netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The network keeps its own divider. A flat layout extracted with another
# divider still matches, because the netlist's escaped names keep their
# slashes.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_FILTER_SPEF)
}

# Unannotated drivers are counted from the report's own summary lines, and
# each listed driver is then sorted by its load. A driver with no net or a
# net with no load has no wire to extract: the interface's unread inputs,
# the tree's dummy loads (clkload*), the banks' and windows' unused read
# bits and buffers left with no load. In run 16 all 3,788 unannotated
# drivers were of that kind. The limit applies to drivers with a load.
# sta::net_load_pins sees the whole flat net, where get_pins -of_objects
# would see one level of the hierarchy and miss the loads across a
# partition's boundary.
set annotation [capture report_parasitic_annotation]
set reported 0
set partial 0
set summaries 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        set reported $count
        incr summaries
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        incr summaries
    }
}
if {$summaries != 2} {
    fail "no annotation summary in: $annotation"
}
# The listing gives the unannotated drivers under their summary line, then
# the partially unannotated ones with their loads. Only the first part is
# sorted; a partially unannotated driver has a load and counts as one.
set loadless 0
set listed 0
set unannotated_pins {}
set section ""
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
        set section unannotated
        continue
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $name]} {
        set section partial
        continue
    }
    if {$name eq "" || $section ne "unannotated"} {
        continue
    }
    incr listed
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL} || [llength [sta::net_load_pins $net]] == 0} {
        incr loadless
    } else {
        lappend unannotated_pins $name
    }
}
if {$listed != $reported} {
    fail "the listing gives $listed unannotated drivers, the summary $reported"
}
set unannotated [expr {[llength $unannotated_pins] + $partial}]
puts "      flat_timing  $label  [expr {$reported + $partial}] unannotated drivers: $loadless without a load, $unannotated with one ($partial of them partially)"
if {$unannotated > $::env(FLAT_UNANNOTATED_MAX)} {
    fail "$unannotated drivers with a load and without parasitics, at most $::env(FLAT_UNANNOTATED_MAX)"
    puts [join [lrange $unannotated_pins 0 20] "\n"]
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# The port budgets count from the register that sign-off's at_mean_arrival
# chose at this corner and mode: the one nearest the mean clock arrival of the
# top's own registers, since sign-off times each partition by its view. Here
# the partitions' registers are leaf registers too, and their mean lies
# about 110 ps later at SS, which would launch every input and capture every
# output that much later than sign-off does. The chosen register of each
# clock is read from sign-off's constraints as read (FLAT_SIGNOFF_SDC, its
# effective.sdc of this mode and corner), and the constraints' calls of
# at_mean_arrival return it, once /opt/signoff/sdc.tcl has been sourced.
set references {}
set file [open $::env(FLAT_SIGNOFF_SDC)]
foreach line [split [read $file] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line] || ![string match "*-reference_pin*" $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        fail "unparsed line of $::env(FLAT_SIGNOFF_SDC): $line"
        continue
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        fail "$clock has two reference registers in $::env(FLAT_SIGNOFF_SDC): [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}
close $file
if {![dict size $references]} {
    fail "no port delay with a reference register in $::env(FLAT_SIGNOFF_SDC)"
}
if {$failures} {
    exit 1
}

proc flat_reference {clock} {
    global references
    if {![dict exists $references $clock]} {
        error "flat_timing: sign-off's constraints give no reference register for $clock"
    }
    set name [dict get $references $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "flat_timing: the reference register pin $name of $clock is not in the flat netlist"
    }
    return [list -clock $clock -reference_pin $pin]
}
proc flat_after_source {command code result op} {
    if {[lindex $command end] eq "/opt/signoff/sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            return [flat_reference $clock]
        }
    }
}
trace add execution source leave flat_after_source

set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   [expr {$corner eq "FF" ? "fast" : "slow"}]
set ::SIGNOFF_MODE   $mode
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
trace remove execution source leave flat_after_source
if {[llength [info procs ::at_mean_arrival]] != 1 || [string trim [info body ::at_mean_arrival]] ne "return \[flat_reference \$clock\]"} {
    fail "the constraints did not source /opt/signoff/sdc.tcl, so the port delays' reference was not set"
}
dict for {clock name} $references {
    puts [format "      flat_timing  %s  %s port delays count from %s (sign-off's reference)" $label $clock $name]
}

# Every register must see a clock, also behind the clock gates in shift.
set unclocked [capture {check_setup -verbose -no_clock}]
if {[string trim $unclocked] ne ""} {
    fail "registers without a clock:\n[join [lrange [split $unclocked "\n"] 0 20] "\n"]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Lines other than the figure's own go to the log, where they are judged
# with the rest.
proc figure {command} {
    set value NaN
    foreach line [split [capture $command] "\n"] {
        if {[regexp {^(?:worst slack|tns) (?:max|min) (-?[0-9]+\.[0-9]+)\s*$} $line -> found]} {
            set value $found
        } elseif {[string trim $line] ne ""} {
            puts $line
        }
    }
    if {$value eq "NaN"} {
        fail "no figure from '$command'"
    }
    return $value
}

set setup_wns [figure "report_worst_slack -max -digits 2"]
set setup_tns [figure "report_tns -max -digits 2"]
set hold_wns  [figure "report_worst_slack -min -digits 2"]
set hold_tns  [figure "report_tns -min -digits 2"]

puts [format "      flat_timing  %-2s %-5s  setup WNS %8s ps  TNS %10s ps   hold WNS %8s ps  TNS %10s ps" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

foreach {name value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns] {
    if {$value eq "NaN"} continue
    if {$value < 0} {
        fail "$name is $value ps"
    }
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $::env(FLAT_REPORT)

if {$failures} {
    exit 1
}
puts "PASS  flat_timing  $label  no negative slack, $unannotated drivers with a load and without parasitics"
exit 0
