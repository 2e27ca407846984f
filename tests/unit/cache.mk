# ----------------------------------------------------------------------------
# cache.mk  Unit testbenches of the tile cache tags and fills
# ----------------------------------------------------------------------------

CACHE_BUILD     := build/cache/unit
CACHE_VERILATOR := verilator --binary --timing -Wno-fatal -j 4
CACHE_ICG       := $(CACHE_BUILD)/sim/ICGx1_ASAP7_75t_R.v
CACHE_FILL_RTL  := rtl/wrf_fill.v rtl/wrf_async_fifo.v rtl/wrf_sync.v rtl/wrf_reset_sync.v

cache_tags_tb_SOURCES := tests/unit/cache_tags_tb.sv rtl/wrf_tags.v rtl/wrf_clock_gate.v $(CACHE_ICG)
cache_fill_tb_SOURCES := tests/unit/cache_fill_tb.sv $(CACHE_FILL_RTL) rtl/wrf_clock_gate.v $(CACHE_ICG)
cache_sync_tb_SOURCES := tests/unit/cache_sync_tb.sv rtl/wrf_sync.v rtl/wrf_reset_sync.v

CACHE_BENCHES := cache_tags_tb cache_fill_tb cache_sync_tb
CACHE_STUBS   := $(CACHE_BUILD)/sim/kit_blackboxes.v
TOP_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The kit's clock gate model is built on a UDP, so the benches use this
# behavioural copy, a latch open while the clock is low as in the cell.
define CACHE_ICG_MODEL
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
    reg enabled;
    /* verilator lint_off LATCH */
    always @(*)
        if (!CLK)
            enabled = ENA | SE;
    /* verilator lint_on LATCH */
    assign GCLK = CLK & enabled;
endmodule
endef

# Port lists only, for the structural reset check
define CACHE_STUBS_MODEL
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [127:0] wd_in, output [127:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in,
                        input [255:0] wd_in, output [255:0] rd_out);
endmodule
endef

.PHONY: cache-unit cache-lint cache-reset-check $(CACHE_BENCHES)

cache-unit: cache-lint cache-reset-check $(CACHE_BENCHES)

$(CACHE_BUILD)/sim:
	mkdir -p $@

$(CACHE_ICG): | $(CACHE_BUILD)/sim
	$(file >$@,$(CACHE_ICG_MODEL))
	printf '`verilator_config\nlint_off -file "*/sim/*.v"\n' > $(dir $@)lint.vlt

cache-lint: $(CACHE_ICG)
	verilator --lint-only -Wall $(CACHE_BUILD)/sim/lint.vlt $(CACHE_ICG) rtl/wrf_clock_gate.v rtl/wrf_tags.v --top-module wrf_tags
	verilator --lint-only -Wall $(CACHE_BUILD)/sim/lint.vlt $(CACHE_ICG) rtl/wrf_clock_gate.v $(CACHE_FILL_RTL) --top-module wrf_fill
	yosys -q -p "read_slang $(CACHE_ICG) rtl/wrf_clock_gate.v rtl/wrf_tags.v; hierarchy -top wrf_tags; proc"
	yosys -q -p "read_slang $(CACHE_ICG) rtl/wrf_clock_gate.v $(CACHE_FILL_RTL); hierarchy -top wrf_fill; proc"

$(CACHE_STUBS): | $(CACHE_BUILD)/sim
	$(file >$@,$(CACHE_STUBS_MODEL))

# Every reset reaches synchronous logic only through retiming flops of that
# logic's own clock. Any selection left over fails the script.
cache-reset-check: $(CACHE_STUBS)
	TMPDIR=/tmp yosys -q -l $(CACHE_BUILD)/reset_check.log \
	    -p "read_slang --top meerkat_wrf $(CACHE_STUBS) $(TOP_RTL); script scripts/check_reset_retime.ys" \
	    > /dev/null || (grep -A20 "before it is retimed" $(CACHE_BUILD)/reset_check.log | head -40; exit 1)
	grep "retimed in their own clock: PASS" $(CACHE_BUILD)/reset_check.log

# A bench passes only when it exits cleanly and prints its PASS line. The
# fill bench runs again with a slow core clock and with a slow fabric clock.
cache_fill_tb_RUNS := +core_half=455 +core_half=2000 +fabric_half=3000

$(CACHE_BENCHES): %: tests/unit/%.sv $(CACHE_ICG)
	$(CACHE_VERILATOR) --top-module $@ --Mdir $(CACHE_BUILD)/$@ -o $@ $($@_SOURCES) > $(CACHE_BUILD)/$@.build.log 2>&1 || (tail -40 $(CACHE_BUILD)/$@.build.log; exit 1)
	for run in $(or $($@_RUNS),+default); do \
	    $(CACHE_BUILD)/$@/$@ $$run > $(CACHE_BUILD)/$@.log 2>&1 || { tail -40 $(CACHE_BUILD)/$@.log; exit 1; }; \
	    grep "^PASS $@" $(CACHE_BUILD)/$@.log || exit 1; \
	done
