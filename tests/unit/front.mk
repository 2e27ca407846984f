# ----------------------------------------------------------------------------
# front.mk  Unit benches of the footprint unit and the registers
# ----------------------------------------------------------------------------

FRONT_BUILD   := build/front/unit
FRONT_VECTORS := $(FRONT_BUILD)/vectors
FRONT_SIM     := $(FRONT_BUILD)/sim

# The benches are small, so the simulator is compiled without optimization.
FRONT_VERILATOR := verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

FRONT_ICG     := $(FRONT_BUILD)/ICGx1_ASAP7_75t_R.v

# Behavioural copy of the kit's clock gate, whose model Verilator does not
# read: a latch open while the clock is low, as in the cell.
define FRONT_ICG_MODEL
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
export FRONT_ICG_MODEL

.PHONY: unit-front lint-front

$(FRONT_ICG):
	mkdir -p $(FRONT_BUILD)
	printf '%s\n' "$$FRONT_ICG_MODEL" > $@

lint-front: $(FRONT_ICG)
	verilator --lint-only -Wall --top-module wrf_footprint rtl/wrf_footprint.v rtl/wrf_clock_gate.v $(FRONT_ICG)
	verilator --lint-only -Wall --top-module wrf_regs rtl/wrf_regs.v rtl/wrf_clock_gate.v $(FRONT_ICG)

# Each bench prints BENCH PASS as its last line only when every check passed.
unit-front: lint-front
	mkdir -p $(FRONT_VECTORS) $(FRONT_SIM)
	python3 tests/unit/front_footprint_vectors.py --out $(FRONT_VECTORS) --count 2000 --seed 1
	$(FRONT_VERILATOR) --top-module front_footprint_tb -Mdir $(FRONT_SIM)/footprint \
	    tests/unit/front_footprint_tb.sv rtl/wrf_footprint.v rtl/wrf_clock_gate.v $(FRONT_ICG)
	$(FRONT_SIM)/footprint/Vfront_footprint_tb +vectors=$(FRONT_VECTORS) > $(FRONT_SIM)/footprint.log
	cat $(FRONT_SIM)/footprint.log
	grep -v "^- " $(FRONT_SIM)/footprint.log | tail -n 1 | grep -qx "BENCH PASS"
	$(FRONT_VERILATOR) --top-module front_regs_tb -Mdir $(FRONT_SIM)/regs \
	    tests/unit/front_regs_tb.sv rtl/wrf_regs.v rtl/wrf_clock_gate.v $(FRONT_ICG)
	$(FRONT_SIM)/regs/Vfront_regs_tb > $(FRONT_SIM)/regs.log
	cat $(FRONT_SIM)/regs.log
	grep -v "^- " $(FRONT_SIM)/regs.log | tail -n 1 | grep -qx "BENCH PASS"
