# ----------------------------------------------------------------------------
# write_views.tcl  Partition abstract for one corner
# ----------------------------------------------------------------------------

# flow.mk runs this once for each corner, because with several corners loaded
# the fast view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(WRF_VIEW_STAGE)
set corner $::env(WRF_VIEW_CORNER)
set design $::env(DESIGN_NAME)
set view_dir $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
#
# The SDC is read without its set_driving_cell lines, because
# write_timing_model would count the driver's delay into every arc. A routed
# database has its tree, so the port delays count from the registers' mean
# clock arrival.
set routed [expr {[string index $stage 0] >= 5}]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
rename set_driving_cell wrf_set_driving_cell
proc set_driving_cell {args} {}
source $::env(WRF_SDC_FILE)
rename set_driving_cell {}
rename wrf_set_driving_cell set_driving_cell

# Parasitics
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/${design}_$corner.spef
    read_spef $view_dir/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

# Mean register arrival, with the corner's derates, for the top's balance
set_clock_latency -source 0 [all_clocks]
set arrivals {}
foreach clock [all_clocks] {
    dict set arrivals [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# Timing model
#
# The model is written without the grade's derates, because the top's
# constraints derate the partition's arcs as they do its own cells. Its
# clock-to-output and clock tree path arcs are then derated once, at the top.
# Setup and hold arcs take no derate there, so the derated inside of those
# paths is covered by the partition's own sign-off against its port budgets.
unset_timing_derate
set lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib

# Clock insertion
#
# The top balances its tree to the partition's insertion delay. The view
# gives it as the clock pin's min and max clock tree paths (rising, without
# derates), and the summary adds the mean register arrival with them.
set file [open $lib]
set text [read $file]
close $file
set insertion {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
        if {$::clock_tree_built} {
            error "write_views.tcl: $lib has no ${kind}_clock_tree_path"
        }
        set value 0.0
    }
    lappend insertion $value
}
set file [open $view_dir/${stage}_views_$corner.txt w]
foreach clock [all_clocks] {
    set line [format "%s %s %s clock tree path %.1f to %.1f ps, mean register arrival %.1f ps" \
        $stage $corner [get_name $clock] {*}$insertion [dict get $arrivals [get_name $clock]]]
    puts $file $line
    puts "write_views: $line"
}
close $file

# The LEF gets SYMMETRY X Y, which write_abstract_lef leaves out, so that the
# top may mirror its copies.
set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts -nonewline $file [regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;"]
close $file
