# ----------------------------------------------------------------------------
# gather.mk  Unit benches of the gather, tile cache banks and merge
# ----------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
GATHER_BUILD    := build/gather
GATHER_SEEDS    := 1 2 3
GATHER_THREADS  := 4

# The kit's bank model ORs a write into the old word, so the benches use a
# copy that writes plainly. Its specify block is dropped for Verilator.
GATHER_RAM_KIT  := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
GATHER_RAM      := $(GATHER_BUILD)/sim/fakeram_256x128.v

GATHER_RTL      := rtl/wrf_gather.v rtl/wrf_sram_256x128.v rtl/wrf_clock_gate.v
GATHER_ICG      := $(GATHER_BUILD)/sim/ICGx1_ASAP7_75t_R.v
MERGE_RTL       := rtl/wrf_merge.v

# The kit's clock gate model is built on a UDP that Verilator does not read,
# so the bench uses this behavioural copy, a latch open while the clock is
# low as in the cell.
define GATHER_ICG_MODEL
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

GATHER_VFLAGS   := --binary --timing --timescale 1ns/1ps -j $(GATHER_THREADS) \
                   --x-assign unique --x-initial unique

.PHONY: gather-unit gather-lint

gather-unit: $(GATHER_BUILD)/gather_tb/gather_tb $(GATHER_BUILD)/gather_merge_tb/gather_merge_tb
	@for seed in $(GATHER_SEEDS); do \
	    for bench in gather_tb gather_merge_tb; do \
	        log=$(GATHER_BUILD)/$$bench/seed$$seed.log; \
	        $(GATHER_BUILD)/$$bench/$$bench +seed=$$seed +verilator+rand+reset+2 > $$log 2>&1 \
	            || { cat $$log; exit 1; }; \
	        grep -q "^PASS $$bench" $$log || { cat $$log; exit 1; }; \
	        echo "$$bench seed $$seed: PASS"; \
	    done; \
	done

gather-lint: $(GATHER_RAM) $(GATHER_ICG)
	printf '`verilator_config\nlint_off -file "*/sim/*.v"\n' > $(GATHER_BUILD)/sim/lint.vlt
	verilator --lint-only -Wall $(GATHER_BUILD)/sim/lint.vlt $(GATHER_RTL) $(GATHER_RAM) $(GATHER_ICG) \
	    --top-module wrf_gather
	verilator --lint-only -Wall $(MERGE_RTL) --top-module wrf_merge

$(GATHER_RAM): $(GATHER_RAM_KIT)
	mkdir -p $(dir $@)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/^ *specify/,/^ *endspecify/d' -e '/reg notifier;/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(GATHER_ICG):
	mkdir -p $(dir $@)
	$(file >$@,$(GATHER_ICG_MODEL))

$(GATHER_BUILD)/gather_tb/gather_tb: tests/unit/gather_tb.sv $(GATHER_RTL) $(GATHER_RAM) $(GATHER_ICG)
	verilator $(GATHER_VFLAGS) --Mdir $(dir $@) --top-module gather_tb -o gather_tb $^

$(GATHER_BUILD)/gather_merge_tb/gather_merge_tb: tests/unit/gather_merge_tb.sv $(MERGE_RTL)
	verilator $(GATHER_VFLAGS) --Mdir $(dir $@) --top-module gather_merge_tb -o gather_merge_tb $^
