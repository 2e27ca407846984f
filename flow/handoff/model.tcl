# ----------------------------------------------------------------------------
# model.tcl  Hand-off timing model of one level at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design  $::env(DESIGN_NAME)
set corner  $::env(WRF_RELEASE_CORNER)
set out_dir $::env(WRF_RELEASE_DIR)
set work    $::env(WRF_RELEASE_WORK)
set spef    $::env(RESULTS_DIR)/6_final.spef

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

# Constraints
#
# The functional mode, read without set_driving_cell, because
# write_timing_model would count the driver's delay into every arc. The SPEF
# is read again after it, since a load set after read_spef is timed wrongly
# until then.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename set_driving_cell wrf_set_driving_cell
proc set_driving_cell {args} {}
source $::env(WRF_SDC_FILE)
rename set_driving_cell {}
rename wrf_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

if {![info exists ::cell_late]} {
    error "model.tcl: the derate script set no cell_late"
}
read_spef $spef

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict values $clock_ports]} {
        lappend data_inputs $port
    }
}

proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# Margins as write_timing_model defines them: setup is the data delay less
# the clock latency plus the setup time, hold the clock latency less the
# data delay plus the hold time, both against the clock port. A reset port's
# paths are bounded by set_max_delay and end without a clock of their own,
# while write_timing_model gives them a setup arc against the clock of each
# register that they reach, so for those every endpoint is taken.
proc input_figures {files port edge} {
    set name [get_full_name $port]
    set count 1
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
        if {[$end target_clk] eq "NULL"} {
            set count 100000
        }
    }
    # A path end is freed by the next search, so each search is read before
    # another starts.
    set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
        -group_path_count $count -endpoint_path_count 1]
    set figures {}
    foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set points  [get_property $end points]
        set delay   [expr {[get_property [lindex $points end] arrival] \
            - [get_property [lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set margin  [expr {[$end margin] * 1e12}]
        if {[$end min_max] eq "max"} {
            set check setup
            set value [expr {$delay - $latency + $margin}]
        } else {
            set check hold
            set value [expr {$latency - $delay + $margin}]
        }
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
        lappend figures [list $check $clock [get_full_name [get_property $end endpoint]] \
            $value [picoseconds [$end slack]]]
    }

    # The path ends are read before the clocks are looked up, because a
    # lookup may free them.
    set found {}
    foreach figure $figures {
        lassign $figure check clock endpoint value slack
        if {$clock eq ""} {
            set clock [endpoint_clock $endpoint]
            if {$clock eq ""} continue
        }
        set key [list $check [dict get $::clock_ports $clock]]
        if {![dict exists $found $key] || [lindex [dict get $found $key] 0] < $value} {
            dict set found $key [list $value $slack]
        }
    }
    dict for {key figure} $found {
        lassign $key check clock
        lassign $figure value slack
        set line [join [list $name $check $edge $clock [format %.3f $value] 0 $slack] \t]
        foreach file $files {
            puts $file $line
        }
    }
}

# The clock of the register whose pin ends a path, or nothing
proc endpoint_clock {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects [get_pins $pin]]] {
        set clocks [get_property $other clocks]
        if {[get_property $other is_register_clock] && [llength $clocks] == 1} {
            return [get_name [lindex $clocks 0]]
        }
    }
    return ""
}

# The greatest clock-to-output goes to every file, the least to the first.
proc output_figures {files port edge load} {
    set name [get_full_name $port]
    foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1] {
        if {[$end is_unconstrained] || [get_property $end startpoint_clock] in {"" NULL}} continue
        set clock [dict get $::clock_ports [get_name [get_property $end startpoint_clock]]]
        set check clock_to_output
        set to    $files
        if {[$end min_max] eq "min"} {
            set check clock_to_output_min
            set to    [lindex $files 0]
        }
        set line [join [list $name $check $edge $clock [picoseconds [$end data_arrival_time]] \
            $load [picoseconds [$end slack]]] \t]
        foreach file $to {
            puts $file $line
        }
    }
}

# The port's net need not have the port's name (a tied output).
proc total_load {port} {
    set name [get_full_name $port]
    set net  [[[ord::get_db_block] findBTerm $name] getNet]
    sta::redirect_string_begin
    report_net [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([-0-9.eE+]+)} $text -> load]} {
        error "model.tcl: no load reported for $name"
    }
    return $load
}

# Least and greatest latency from the clock port to the registers, for a
# rising and a falling port edge
proc clock_insertion {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]
    set found {}
    foreach edge {rise fall} {
        set block [string range $text [string first "$edge -> $edge" $text] end]
        if {[string first "$edge -> $edge" $text] < 0
            || ![regexp {\n *([-0-9.]+) +([-0-9.]+) latency} $block -> least greatest]} {
            error "model.tcl: no $edge latency reported for $clock"
        }
        dict set found $edge [list $least $greatest]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Figures with the grade's derate script
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so the model is written
# without them and its values are then replaced by these (derate_model.py),
# timed at the SDC's loads. The same figures at no external load show how
# far the model's clock-to-output tables stray from the routed nets.
set reference [open $work/${design}_${corner}_reference.tsv w]
set derated   [open $work/${design}_${corner}_derated.tsv w]
set unloaded  [open $work/${design}_${corner}_unloaded.tsv w]
foreach file [list $reference $derated $unloaded] {
    puts $file [join {port check edge clock value_ps load_ff slack_ps} \t]
}

foreach port $data_inputs {
    foreach edge {rise fall} {
        input_figures [list $reference $derated] $port $edge
    }
}
foreach port [all_outputs] {
    set load [total_load $port]
    foreach edge {rise fall} {
        output_figures [list $reference $derated] $port $edge $load
    }
}
puts "model: worst slack with the derate script, setup [worst_slack -max] hold [worst_slack -min]"
close $reference

set_load 0 [all_outputs]
read_spef $spef
foreach port [all_outputs] {
    set load [total_load $port]
    foreach edge {rise fall} {
        output_figures [list $unloaded] $port $edge $load
    }
}
close $unloaded

foreach {clock port} $clock_ports {
    dict for {edge latency} [clock_insertion $clock] {
        lassign $latency least greatest
        puts $derated [join [list $port min_clock_tree_path $edge $port $least 0 0] \t]
        puts $derated [join [list $port max_clock_tree_path $edge $port $greatest 0 0] \t]
    }
}
close $derated

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set plain_model $work/${design}_${corner}_underated.lib
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $plain_model
exec python3 $::env(WRF_HANDOFF)/derate_model.py $plain_model $work/${design}_${corner}_derated.tsv \
    $out_dir/${design}_$corner.lib --load-derate $cell_late >@ stdout
