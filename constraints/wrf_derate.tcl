# ----------------------------------------------------------------------------
# wrf_derate.tcl  Grade derates for every corner and mode
# ----------------------------------------------------------------------------

# Corner
#
# signoff names the corner in SIGNOFF_CORNER. The flow times its slow and fast
# corners in one session and sets WRF_DERATE_CORNER to SS, whose factors bound
# the fast corner's (1.09 covers the 1.08 on FF clock cells).
if {[info exists ::SIGNOFF_CORNER]} {
    set wrf_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(WRF_DERATE_CORNER)]} {
    set wrf_corner $::env(WRF_DERATE_CORNER)
} else {
    error "wrf_derate.tcl: neither SIGNOFF_CORNER nor WRF_DERATE_CORNER names the corner"
}
set wrf_corner [string map {WC SS TC TT BC FF} [string toupper $wrf_corner]]

# ----------------------------------------------------------------------------
# Factors
# ----------------------------------------------------------------------------
#              cell late   clock cell late   cell early   macro late   macro early
set wrf_derates {
    SS        {1.09        1.09              0.95         1.14         0.90}
    FF        {1.05        1.08              0.95         1.10         0.90}
    TT        {1.05        1.05              0.95         1.10         0.90}
}
if {![dict exists $wrf_derates $wrf_corner]} {
    error "wrf_derate.tcl: no derates for corner $wrf_corner"
}
lassign [dict get $wrf_derates $wrf_corner] \
    cell_late clock_cell_late cell_early macro_late macro_early

set net_late  1.05
set net_early 0.95

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set_timing_derate -late  -data  -cell_delay $cell_late
set_timing_derate -late  -clock -cell_delay $clock_cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late  -net_delay $net_late
set_timing_derate -early -net_delay $net_early

# ----------------------------------------------------------------------------
# Typical-only SRAM views
# ----------------------------------------------------------------------------
foreach macro {fakeram_256x128 fakeram7_64x256} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views] == 0} continue
    set_timing_derate -late  -cell_delay $macro_late  $views
    set_timing_derate -early -cell_delay $macro_early $views
}
