# ----------------------------------------------------------------------------
# meerkat_wrf.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/meerkat_wrf.limits.toml", "signoff/meerkat_wrf.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/meerkat_wrf/results/1_2_yosys.v"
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
sdc  = ["constraints/meerkat_wrf.sdc"]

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

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The functional interfaces keep their budgets in shift mode, and the scan
# ports get a short one in functional mode, where they carry no data.

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pred_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "lite_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "clk_*"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_*"
driver    = "BUFx2_ASAP7_75t_R"
