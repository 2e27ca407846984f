# ----------------------------------------------------------------------------
# layer_rules.tcl  Routing layers and monitor keep-out of both levels
# ----------------------------------------------------------------------------
#
# Sets wrf_layers(LEVEL,KIND) for wrf_filter and meerkat_wrf: the signal
# routing layers (signal), the layers of clock nets above the last buffer
# level (clock), the layers that carry power alone (power), the signal
# pins (pins) and the supply pins (supply). Sets wrf_keep_out to the monitor
# keep-out in meerkat_wrf's coordinates (um, x0 y0 x1 y1) and
# wrf_keep_out_layers to the layers kept free there. wrf_keep_out_at INSTANCE
# gives the keep-out in the coordinates of the current block, for an
# instance of meerkat_wrf placed R0, MX, MY or R180.

#                                 signal   clock    power    pins       supply
foreach {level signal clock power pins supply} {
    wrf_filter                    M2-M6    M5-M6    {}       M5         M6
    meerkat_wrf                   M2-M7    M6-M7    M8-M9    {M4 M7}    M9
} {
    set ::wrf_layers($level,signal) $signal
    set ::wrf_layers($level,clock)  $clock
    set ::wrf_layers($level,power)  $power
    set ::wrf_layers($level,pins)   $pins
    set ::wrf_layers($level,supply) $supply
}

# Monitor keep-out: 24 x 24 um, centered a third of the way in from the
# west edge of the 420.78 x 272.16 um top at mid-height
set ::wrf_keep_out        {128.260 124.080 152.260 148.080}
set ::wrf_keep_out_layers {M1 M2 M3 M4}

proc wrf_keep_out_at {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        error "wrf_keep_out_at: no instance $name"
    }
    set dbu    [$block getDbUnitsPerMicron]
    set box    [$inst getBBox]
    set x      [expr {double([$box xMin]) / $dbu}]
    set y      [expr {double([$box yMin]) / $dbu}]
    set width  [expr {double([$box getDX]) / $dbu}]
    set height [expr {double([$box getDY]) / $dbu}]
    lassign $::wrf_keep_out x0 y0 x1 y1
    switch [$inst getOrient] {
        R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "wrf_keep_out_at: $name is placed [$inst getOrient]" }
    }
}
