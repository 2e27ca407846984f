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

.PHONY: cache-unit cache-lint $(CACHE_BENCHES)

cache-unit: cache-lint $(CACHE_BENCHES)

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

# A bench passes only when it exits cleanly and prints its PASS line.
$(CACHE_BENCHES): %: tests/unit/%.sv $(CACHE_ICG)
	$(CACHE_VERILATOR) --top-module $@ --Mdir $(CACHE_BUILD)/$@ -o $@ $($@_SOURCES) > $(CACHE_BUILD)/$@.build.log 2>&1 || (tail -40 $(CACHE_BUILD)/$@.build.log; exit 1)
	$(CACHE_BUILD)/$@/$@ > $(CACHE_BUILD)/$@.log 2>&1 || (tail -40 $(CACHE_BUILD)/$@.log; exit 1)
	grep "^PASS $@" $(CACHE_BUILD)/$@.log
