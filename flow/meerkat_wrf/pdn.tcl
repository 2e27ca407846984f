# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M1 to M9
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 in the band, M5 and M6 straps as in the partitions, and
# M7 to M9 above. M8 and M9 carry power only and stand 20 um apart at most.
# They are 2 um wide, the layers' widest, 2 um apart on an 8 um pitch, with
# VDD centred on 20 + 40k um and VSS on 40k um, so that every bump of either
# rail lands on a strap at its exact 40 um pitch. On a 9.6 um pitch the bumps
# moved by up to 5 um to the nearest strap, 48 um apart in places, and the
# partitions' feed points dropped 14.3 mV on VDD on run 17's routed top,
# against 11.5 mV with this grid.
# The M6 to M7 and M8 to M9 vias get a cut pitch, because pdngen's default
# arrays break the via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 2.0   -spacing 2.0   -pitch 8.0  -offset 6.92
add_pdn_stripe  -grid core -layer M9 -width 2.0   -spacing 2.0   -pitch 8.0  -offset 6.92
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' M6 supply pins are reached from M7 straps of their own, on
# half the core grid's pitch. The sign-off's static drop feeds a partition's
# current into each M6 supply pin at the pin's middle, so each strap near
# that line carries the current of its pins up to M8; at 10.8 um the drop at
# the partitions was 3.50% on VDD, at 5.4 um 3.11% (run 16's routed top).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wrf_filter \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank's M4 supply stripes are crossed by M5 straps over the bank, which
# join the core grid's M6 straps above it. The halo above and below the banks
# is kept under the rows' 2 um, so that the core M5 straps reach the VDD rail
# of the first row above each bank. With a 2 um halo they stopped 14 nm short
# of its vias, and the rail dropped 22.2 mV (3.17%) over banks 1 and 2 on
# run 17's routed top.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {2.0 1.5 2.0 1.5}
add_pdn_stripe  -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
