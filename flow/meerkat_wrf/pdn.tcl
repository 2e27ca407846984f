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
# They are 2 um wide, the layers' widest, on a 9.6 um pitch: on run 16's
# routed top with 1.6 um straps on a 19.2 um pitch, the static drop was 3.50%
# on VDD and 3.78% on VSS; with this grid and the partitions' M7 straps
# below, 2.34% and 1.91% (same database, powers and bump points).
# The M6 to M7 and M8 to M9 vias get a cut pitch, because pdngen's default
# arrays break the via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 2.0   -spacing 0.8   -pitch 9.6  -offset 4.0
add_pdn_stripe  -grid core -layer M9 -width 2.0   -spacing 0.8   -pitch 9.6  -offset 4.0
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
# join the core grid's M6 straps above it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
