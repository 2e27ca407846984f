# ----------------------------------------------------------------------------
# clock_arrivals.tcl  Register clock arrivals of a stage
# ----------------------------------------------------------------------------

# The clock arrival and slew of every register clock pin at the slow corner,
# with the stage's parasitics, for comparing the tree's estimate with the
# global route's (scripts/compare_arrivals.py).
set arrivals_file $::env(REPORTS_DIR)/clock_arrivals_$::env(WRF_ARRIVALS_STAGE).txt
set file [open $arrivals_file w]
foreach pin [all_registers -clock_pins] {
    puts $file [format "%s %.1f %.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $file
puts "clock_arrivals: [llength [all_registers -clock_pins]] clock pins in $arrivals_file"
