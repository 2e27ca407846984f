# ----------------------------------------------------------------------------
# check_derates.tcl  Grade derates in force at one corner and mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# Cell factors apply to every cell, the clock factor to cells on clock paths,
# and the macro factors to the SRAMs, whose views are typical only.
#          data late   clock late   cell early   net late   net early   macro late   macro early
set grade {
    SS     {1.09       1.09         0.95         1.05       0.95        1.14         0.90}
    FF     {1.05       1.08         0.95         1.05       0.95        1.10         0.90}
}
set macros {fakeram_256x128 fakeram7_64x256}

set failures 0
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

proc pass {text} {
    global level corner mode
    puts [format "PASS  derates  %-12s %s %-5s %s" $level $corner $mode $text]
}

proc fail {text} {
    global failures level corner mode
    incr failures
    puts [format "FAIL  derates  %-12s %s %-5s %s" $level $corner $mode $text]
}

if {![dict exists $grade $corner]} {
    fail "no grade for corner $corner"
    exit 1
}

# ----------------------------------------------------------------------------
# Design and constraints as sign-off loads them
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $level

set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE   $mode
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    source $sdc
}
write_sdc -no_timestamp $::env(CHECK_OUT)

# ----------------------------------------------------------------------------
# Derates in the written SDC
# ----------------------------------------------------------------------------
# Each line sets one factor for the types, paths and sides that it names, or
# for all of them where it names none.
set found [dict create]
set stream [open $::env(CHECK_OUT)]
foreach line [split [read $stream] "\n"] {
    if {![string match set_timing_derate* $line]} continue
    set target global
    if {[regexp {\[get_lib_cells \{(\S+)/\S+\}\]} $line -> library]} {
        set target $library
    } elseif {[regexp {\[} $line]} {
        fail "derate on an object other than a library cell: $line"
        continue
    }
    set words [regsub {\[.*\]} $line ""]
    set value [lindex $words end]
    set types [lmap type {cell_delay net_delay} {expr {"-$type" in $words ? $type : [continue]}}]
    set paths [lmap path {clock data} {expr {"-$path" in $words ? $path : [continue]}}]
    set sides [lmap side {early late} {expr {"-$side" in $words ? $side : [continue]}}]
    if {"-cell_check" in $words} continue
    if {[llength $types] == 0} { set types {cell_delay net_delay} }
    if {[llength $paths] == 0} { set paths {clock data} }
    if {[llength $sides] == 0} { set sides {early late} }
    foreach type $types {
        foreach path $paths {
            foreach side $sides {
                dict set found $target $type $path $side $value
            }
        }
    }
}
close $stream

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
lassign [dict get $grade $corner] data_late clock_late cell_early net_late net_early macro_late macro_early
set wanted [list \
    global cell_delay data  late  $data_late \
    global cell_delay clock late  $clock_late \
    global cell_delay data  early $cell_early \
    global cell_delay clock early $cell_early \
    global net_delay  data  late  $net_late \
    global net_delay  clock late  $net_late \
    global net_delay  data  early $net_early \
    global net_delay  clock early $net_early]
foreach macro $macros {
    lappend wanted $macro cell_delay data late $macro_late $macro cell_delay data early $macro_early
}

set table {}
foreach {target type path side value} $wanted {
    set label [format "%-16s %-10s %-5s %-5s" $target $type $path $side]
    if {![dict exists $found $target $type $path $side]} {
        fail "$label missing, wanted $value"
    } elseif {abs([dict get $found $target $type $path $side] - $value) > 1e-6} {
        fail "$label [dict get $found $target $type $path $side], wanted $value"
    } else {
        lappend table "$label $value"
    }
}
if {$failures == 0} {
    pass "[llength $table] factors as graded"
    foreach row $table {
        puts "      $row"
    }
    exit 0
}
exit 1
