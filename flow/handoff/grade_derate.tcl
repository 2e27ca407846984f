# ----------------------------------------------------------------------------
# grade_derate.tcl  Grade derates for a chip-level timing session
# ----------------------------------------------------------------------------
#
# Sets, for the corner named in wrf_corner (SS, FF or TT), the late and
# early derates of Meerkat-WRF's automotive grade on every cell and net of
# the session: 1.09 late at SS (5% OCV and 4% aging), 1.05 late at FF and
# TT with 1.08 on FF clock cells (3% aging), 0.95 early, 1.05 and 0.95 on
# nets, and the wider factors of the typical-only SRAM views. The factors
# are those of wrf_derate.tcl, which the block's own SDC sources.
#
# The release's Liberty models (meerkat_wrf_ss, wrf_filter_ff and so on)
# already carry these derates, so their instances are set back to 1.0. Read
# the models and the netlist before sourcing this file.

if {![info exists ::wrf_corner]} {
    error "grade_derate.tcl: set wrf_corner to SS, FF or TT first"
}
set ::env(WRF_DERATE_CORNER) $::wrf_corner

# Factors
set here [file dirname [file normalize [info script]]]
foreach candidate [list $here/wrf_derate.tcl $here/../../constraints/wrf_derate.tcl] {
    if {[file exists $candidate]} {
        source $candidate
        break
    }
}
if {![info exists cell_late]} {
    error "grade_derate.tcl: wrf_derate.tcl not found beside $here"
}

# Models with the derates in their values
foreach level {meerkat_wrf wrf_filter} {
    foreach corner {ss ff tt} {
        set models [get_lib_cells -quiet ${level}_$corner/$level]
        if {[llength $models] == 0} continue
        set_timing_derate -late  -cell_delay 1.0 $models
        set_timing_derate -early -cell_delay 1.0 $models
    }
}
