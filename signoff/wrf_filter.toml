# ----------------------------------------------------------------------------
# wrf_filter.toml  Sign-off configuration of the filter partition
# ----------------------------------------------------------------------------

include = "signoff/wrf_filter.limits.toml"
design  = "designs/wrf_filter.json"

[files]
synth = "build/flow/wrf_filter/results/1_synth.v"
odb   = "build/flow/wrf_filter/results/6_final.odb"
gds   = "build/flow/wrf_filter/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wrf_filter.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wrf_filter_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The top's banks, which the bench needs around the partition
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
