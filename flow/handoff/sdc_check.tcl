# ----------------------------------------------------------------------------
# sdc_check.tcl  Mode SDC files read with the final netlist alone
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design  $::env(DESIGN_NAME)
set out_dir $::env(WRF_RELEASE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $out_dir/$design.v
link_design $design

# A name that matches nothing is only a warning in read_sdc, so every
# message counts as a failure.
set failures 0
foreach mode {func shift} {
    sta::redirect_string_begin
    set status [catch {read_sdc $out_dir/${design}_$mode.sdc} message]
    set text [sta::redirect_string_end]
    set clocks [llength [all_clocks]]
    if {$status || [regexp {(Warning|Error|WARNING|ERROR)[^\n]*} $text found] || $clocks == 0} {
        if {$status} {
            set found $message
        } elseif {$clocks == 0} {
            set found "no clock"
        }
        puts "FAIL  sdc_check $design $mode: $found"
        incr failures
    } else {
        puts "sdc_check $design $mode: $clocks clocks"
    }
}
if {$failures} {
    exit 1
}
puts "PASS  sdc_check $design: func and shift read with $design.v"
