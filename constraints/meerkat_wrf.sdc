# ----------------------------------------------------------------------------
# meerkat_wrf.sdc  Top-level constraints for every mode
# ----------------------------------------------------------------------------

# Mode and sources
#
# signoff sets SIGNOFF_MODE to func or shift. The flow sets none and gets the
# functional clocks with scan_en and test_mode left free, so that scan shift
# paths behind the clock gates are timed and repaired for hold.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set constraints constraints
if {[info exists ::env(WRF_CONSTRAINTS)]} {
    set constraints $::env(WRF_CONSTRAINTS)
}
source $constraints/wrf_derate.tcl
source /opt/signoff/sdc.tcl

set shift [expr {$mode eq "shift"}]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set core_period [expr {$shift ? 5000 : 909}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set core_setup_uncertainty [expr {$shift ? 150 : 27.3}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_lite
# ----------------------------------------------------------------------------
# clk_core is divided by two outside the block and arrives at its own port
# with rising edges aligned, so it is timed as a clock generated from clk_core.
# In shift every clock comes straight from the tester.
if {$shift} {
    create_clock -name clk_lite -period 5000 [get_ports clk_lite]
    set_clock_uncertainty -setup 150 [get_clocks clk_lite]
} else {
    create_generated_clock -name clk_lite -source [get_ports clk_core] -divide_by 2 \
        [get_ports clk_lite]
    set_clock_uncertainty -setup 54.6 [get_clocks clk_lite]
}
set_clock_uncertainty -hold 8 [get_clocks clk_lite]

# ----------------------------------------------------------------------------
# clk_fabric
# ----------------------------------------------------------------------------
set fabric_period [expr {$shift ? 5000 : 1250}]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup [expr {$shift ? 150 : 37.5}] [get_clocks clk_fabric]
set_clock_uncertainty -hold  8 [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The partition's timing views carry no derate, and the top's derates reach
# its clock-to-output and clock tree path arcs but not its setup and hold
# arcs, which hold the partition's own clock insertion. Those checks take
# the derate on that insertion as extra uncertainty at the partition's clock
# pin: the clock's early or late factor on the view's largest insertion
# (330, 245 and 200 ps at SS, TT and FF) and the data factor on 30 ps of
# input logic, on top of the clock's own uncertainty.
#              setup extra  hold extra
set partition_clock {
    SS         {19           31}
    TT         {14           14}
    FF         {11           17}
}
lassign [dict get $partition_clock $wrf_corner] setup_extra hold_extra
set partition_pins [get_pins -quiet u_filter*/clk_core]
# A pin's uncertainty stands for every clock at that pin, so it is at least
# each clock's own (clk_lite's 54.6 ps is the largest in func).
if {[llength $partition_pins]} {
    set_clock_uncertainty -setup [expr {max($core_setup_uncertainty + $setup_extra, \
        [expr {$shift ? 150 : 54.6}])}] $partition_pins
    set_clock_uncertainty -hold  [expr {8 + $hold_extra}] $partition_pins
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is held in the sign-off modes only (0 in func, 1 in shift). Held in
# the flow, it would stop every edge at the ICG cells.
#
# test_mode only selects the reset synchronizers' bypass, so the flow holds it
# at 0 as func does. Left free, it put the bypass of each synchronizer that
# brings a reset into another domain on paths from the first domain's
# synchronizer, which exist in neither sign-off mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set core_outside   [at_mean_arrival clk_core]
set lite_outside   [at_mean_arrival clk_lite]
set fabric_outside [at_mean_arrival clk_fabric]

#              ports                                          clock             budget
set budgets [list \
    [get_ports -filter "direction == input"  desc_*]           $core_outside     410 \
    [get_ports -filter "direction == output" desc_*]           $core_outside     410 \
    [get_ports -filter "direction == input"  pred_*]           $core_outside     360 \
    [get_ports -filter "direction == output" pred_*]           $core_outside     360 \
    [get_ports -filter "direction == input"  axi_*]            $fabric_outside   625 \
    [get_ports -filter "direction == output" axi_*]            $fabric_outside   625 \
    [get_ports -filter "direction == input"  lite_*]           $lite_outside     1000 \
    [get_ports -filter "direction == output" lite_*]           $lite_outside     1000 \
]

# Scan chains 0 to 29 shift on clk_core, chain 30 on clk_lite and chain 31 on
# clk_fabric. In the sign-off modes scan_en and test_mode count from clk_core.
set scan_budget [expr {$shift ? 1500 : 300}]
set core_scan_in  {}
if {$mode ne "flow"} {
    set core_scan_in [get_ports {scan_en test_mode}]
}
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
lappend budgets \
    $core_scan_in                                              $core_outside     $scan_budget \
    $core_scan_out                                             $core_outside     $scan_budget \
    [get_ports {scan_in[30] scan_out[30]}]                     $lite_outside     $scan_budget \
    [get_ports {scan_in[31] scan_out[31]}]                     $fabric_outside   $scan_budget

foreach {ports outside budget} $budgets {
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay  {*}$outside -max $budget $port
            set_input_delay  {*}$outside -min 0       $port
        } else {
            set_output_delay {*}$outside -max $budget $port
            set_output_delay {*}$outside -min 0       $port
        }
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through synchronizers in
# every domain that it reaches, so its port has no clock. Its delay to those
# synchronizers is bounded by the fastest clock's period instead, and hold is
# not checked because release is retimed by the synchronizers. With test_mode
# free in the flow the reset also reaches every control register through the
# synchronizer bypass, a path used only in test, so the flow bounds it by the
# shift window as for test_mode below.
set reset_bound [expr {min($core_period, $fabric_period)}]
if {$mode eq "flow"} {
    set reset_bound [expr {5000 - 1500 - 150}]
}
set reset_ports [get_ports {rst_core_n rst_lite_n rst_fabric_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# scan_en and test_mode in the flow
# ----------------------------------------------------------------------------
# Both are held in every sign-off mode, so their own paths are never signed
# off. The flow leaves them free, so that the clock reaches the registers
# behind the clock gates, but gives them no clock: a clk_core arrival would
# reach the clk_lite and clk_fabric outputs through the reset bypass with less
# than no time left, and would hold scan_en's fanout of some 15,000 pins to
# one core period. Their delay to registers is bounded by the shift window
# instead (5 ns less the scan budget and uncertainty), their paths to outputs
# are cut, and hold is not checked. The reset inputs reach outputs only
# through the same bypass, so those paths are cut too.
if {$mode eq "flow"} {
    set test_ports [get_ports {scan_en test_mode}]
    set_max_delay [expr {5000 - 1500 - 150}] -ignore_clock_latency -from $test_ports \
        -to [all_registers -data_pins]
    set_false_path -from $test_ports -to [all_outputs]
    set_false_path -hold -from $test_ports
    set_false_path -from $reset_ports -to [all_outputs]
}

# ----------------------------------------------------------------------------
# clk_core and clk_fabric crossings
# ----------------------------------------------------------------------------
# Only the asynchronous request and data FIFOs and the reset synchronizers
# connect the two domains. Their Gray pointers and synchronized resets must
# arrive within one period of the faster clock, so each direction is bounded
# by that period without clock latency, and hold is cut because the receiving
# synchronizer resolves any arrival.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
