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
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
# Each follows from the Meerkat-WRF Interface Specification.

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_araddr[5]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]",
          "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is a 64-byte aligned INCR burst of four 16-byte beats (Interface Specification, section 2.4): the address's low six bits, the length, the size and the burst type are constants"

[[allow]]
what   = "constant_output"
names  = ["lite_bresp[0]", "lite_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, so bit 0 of each response is always 0 (Interface Specification, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]",
          "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "a 16-byte segment holds twelve 10-bit samples in bits 119 to 0, and bits 127 to 120 are not used (Interface Specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "a read error is bit 1 of the response, set for SLVERR and DECERR; bit 0 only tells OKAY from EXOKAY (Interface Specification, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["desc_data[38]", "desc_data[39]", "desc_data[48]", "desc_data[49]", "desc_data[50]",
          "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
          "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 39 to 38 and 63 to 48 are reserved and ignored (Interface Specification, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]"]
reason = "the registers are 32 bits wide and bits 1 to 0 of a register address are ignored (Interface Specification, section 2.5)"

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
