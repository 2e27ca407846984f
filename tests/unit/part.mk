# ----------------------------------------------------------------------------
# part.mk  Filter partition unit bench
# ----------------------------------------------------------------------------

PART_BUILD   := build/part
PART_VECTORS := $(PART_BUILD)/vectors
PART_RTL     := rtl/wrf_filter.v rtl/wrf_window.v rtl/wrf_rowbuf.v rtl/wrf_outq.v \
                rtl/wrf_hfilter.v rtl/wrf_vfilter.v rtl/wrf_coeff.v \
                rtl/wrf_sram_64x256.v rtl/wrf_clock_gate.v
PART_MODELS  := sim/fakeram7_64x256.v $(PART_BUILD)/sim/ICGx1_ASAP7_75t_R.v
PART_BENCH   := tests/unit/part_tb.sv

# Runs for both H_LANES builds, one word each, plusargs joined by commas
PART_RUNS    := seed=1 seed=2,gap=0,stall=70 seed=4,gap=80,stall=10 throughput merge \
                seed=3,reset_at=3000

# ----------------------------------------------------------------------------
# Kit cell model
# ----------------------------------------------------------------------------
# The kit's own model of the clock gate is built on a UDP that Verilator does
# not read, so the bench uses this behavioural copy, written at run time.
define PART_ICG_MODEL
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
    reg enabled;
    always @(negedge CLK) begin
        enabled <= ENA | SE;
    end
    assign GCLK = CLK & enabled;
endmodule
endef

$(PART_BUILD)/sim:
	mkdir -p $@

$(PART_BUILD)/sim/ICGx1_ASAP7_75t_R.v: | $(PART_BUILD)/sim
	$(file >$@,$(PART_ICG_MODEL))

# ----------------------------------------------------------------------------
# Vectors and builds
# ----------------------------------------------------------------------------
$(PART_VECTORS)/count.hex: tests/unit/part_vectors.py model/wrf_model.py model/wrf_tables.py
	python3 tests/unit/part_vectors.py --out $(PART_VECTORS) --blocks 160 --seed 7

$(PART_VECTORS)_short/count.hex: tests/unit/part_vectors.py model/wrf_model.py model/wrf_tables.py
	python3 tests/unit/part_vectors.py --out $(PART_VECTORS)_short --blocks 24 --seed 11

$(PART_BUILD)/lanes%/part_tb: $(PART_RTL) $(PART_MODELS) $(PART_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module part_tb -GH_LANES=$* -Mdir $(@D) -o part_tb \
	    $(PART_RTL) $(PART_MODELS) $(PART_BENCH) > $(@D).build.log

# Icarus keeps four-state values, so this run also shows that no control
# output is unknown after reset.
$(PART_BUILD)/part_tb.vvp: $(PART_RTL) $(PART_MODELS) $(PART_BENCH)
	iverilog -g2012 -s part_tb -o $@ $(PART_RTL) $(PART_MODELS) $(PART_BENCH)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
.PHONY: part-unit
part-unit: $(PART_BUILD)/lanes2/part_tb $(PART_BUILD)/lanes1/part_tb $(PART_BUILD)/part_tb.vvp \
           $(PART_VECTORS)/count.hex $(PART_VECTORS)_short/count.hex
	@status=0; \
	log=$(PART_BUILD)/icarus.log; \
	vvp -n $(PART_BUILD)/part_tb.vvp +vectors=$(PART_VECTORS)_short +seed=5 +reset_at=700 > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "part-unit: Icarus H_LANES=2 +seed=5 +reset_at=700: pass"; \
	else \
	    echo "part-unit: Icarus H_LANES=2 +seed=5 +reset_at=700: FAIL"; \
	    grep '^part_tb' $$log | head -n 12; \
	    status=1; \
	fi; \
	for lanes in 2 1; do \
	    for run in $(PART_RUNS); do \
	        args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	        log=$(PART_BUILD)/lanes$$lanes.$$run.log; \
	        $(PART_BUILD)/lanes$$lanes/part_tb +vectors=$(PART_VECTORS) $$args > $$log 2>&1; \
	        if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	            echo "part-unit: H_LANES=$$lanes $$args: pass $$(grep '^FIGURE' $$log)"; \
	        else \
	            echo "part-unit: H_LANES=$$lanes $$args: FAIL"; \
	            grep '^part_tb' $$log | head -n 12; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status
