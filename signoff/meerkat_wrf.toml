# ----------------------------------------------------------------------------
# meerkat_wrf.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/meerkat_wrf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/meerkat_wrf/results/1_synth.v"
odb   = "build/flow/meerkat_wrf/results/6_final.odb"
gds   = "build/flow/meerkat_wrf/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/meerkat_wrf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meerkat_wrf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "wrf_filter"
lef  = "build/flow/wrf_filter/results/wrf_filter.lef"
gds  = "build/flow/wrf_filter/results/6_final.gds"
lib  = { slow = "build/flow/wrf_filter/results/wrf_filter_slow.lib", fast = "build/flow/wrf_filter/results/wrf_filter_fast.lib", typical = "build/flow/wrf_filter/results/wrf_filter_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
