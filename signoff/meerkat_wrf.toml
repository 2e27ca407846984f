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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk_core and clk_fabric meet only in the fill unit's two asynchronous FIFOs
# and in the reset synchronizers (tile cache protocol, section 4.1).

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fill.u_data_fifo.rd_gray", "u_fill.u_data_fifo.wr_gray",
            "u_fill.u_request_fifo.rd_gray", "u_fill.u_request_fifo.wr_gray"]
gated_by = ["u_fill.fabric_open", "u_fill.u_fabric_state_sync.stage2[1]"]
reason   = "Gray-coded FIFO pointers, one bit changes per write or read, two-stage wrf_sync in the other domain, cleared with its FIFO half by the crossing handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fill.core_open", "u_fill.fabric_open", "u_fill.fabric_stale"]
reason = "levels of the four-phase handshake that clears the FIFOs; each changes only after the other side has answered its last change"

[[crossing]]
scheme = "qualified"
from   = ["u_fill.u_data_fifo.g_entry[*].word_n", "u_fill.u_request_fifo.g_entry[*].word_n"]
reason = "FIFO words are written a full synchronizer delay before the reader's synchronized write pointer shows them, and are read only through the read pointer's one-hot select"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_lite_n", "rst_fabric_n"]
reason = "each reset is asserted asynchronously into wrf_reset_sync in every domain that it reaches, released through its two stages and retimed by two more"
