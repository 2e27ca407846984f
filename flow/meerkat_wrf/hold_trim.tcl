# ----------------------------------------------------------------------------
# hold_trim.tcl  Hold cells beyond need taken out
# ----------------------------------------------------------------------------

# Each hold repair works on its own stage's estimate with its own margin, and
# the cells of one stage stay through the next. On the input ports' paths,
# where the capture register's late clock at FF (the aging derate on about
# 300 ps of tree) stands against the reference register's early one, they
# add up to chains: on run 24's routed top the paths of 355 input ports went
# through hold cells (292 through two or three) and kept 20 to 85 ps of hold
# slack at FF.
#
# wrf_hold_trim MARGIN LABEL takes out each hold cell (a buffer or delay cell
# named hold*) whose paths keep MARGIN ps of hold slack without its delay,
# those with the most slack first, with the timing brought up to date after
# each. The caller's hold repair follows, which puts cells back where its
# own estimate needs them.
proc wrf_hold_delay {name} {
    set from [get_pins $name/A]
    set to [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $to arrival_min_$edge] - [get_property $from arrival_min_$edge])}]
    }
    return $delay
}

proc wrf_hold_trim {margin label} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {![string match HB* $master] && ![string match BUF* $master]} continue
        if {[llength [get_pins -quiet $name/A]] != 1 || [llength [get_pins -quiet $name/Y]] != 1} continue
        lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
    }
    set removed 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set slack [get_property [get_pins $name/Y] slack_min]
        if {$slack - [wrf_hold_delay $name] < $margin} continue
        # remove_buffers with no instance takes out every buffer
        if {[llength [get_cells -quiet $name]] != 1} {
            error "hold_trim.tcl: hold cell $name is gone"
        }
        remove_buffers $name
        incr removed
    }
    puts "$label: $removed of [llength $candidates] hold cells taken out, their paths keeping $margin ps of hold slack"
    report_worst_slack -min
    return $removed
}
