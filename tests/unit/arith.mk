# ----------------------------------------------------------------------------
# arith.mk  Unit tests of the filter arithmetic
# ----------------------------------------------------------------------------

ARITH_BUILD   := build/arith
ARITH_VECTORS := $(ARITH_BUILD)/vectors
ARITH_SIM     := $(ARITH_BUILD)/sim
ARITH_RTL     := rtl/wrf_coeff.v rtl/wrf_hfilter.v rtl/wrf_vfilter.v

# The benches are small, so the simulator is compiled without optimization.
ARITH_VERILATOR := verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-arith lint-arith

lint-arith:
	verilator --lint-only -Wall --top-module wrf_coeff rtl/wrf_coeff.v
	verilator --lint-only -Wall --top-module wrf_hfilter -GH_LANES=2 rtl/wrf_hfilter.v rtl/wrf_coeff.v
	verilator --lint-only -Wall --top-module wrf_hfilter -GH_LANES=1 rtl/wrf_hfilter.v rtl/wrf_coeff.v
	verilator --lint-only -Wall --top-module wrf_vfilter rtl/wrf_vfilter.v rtl/wrf_coeff.v

unit-arith: lint-arith
	mkdir -p $(ARITH_SIM)
	python3 tests/unit/arith_vectors.py --out $(ARITH_VECTORS)
	$(ARITH_VERILATOR) --top-module arith_coeff_tb -Mdir $(ARITH_SIM)/coeff \
	    tests/unit/arith_coeff_tb.sv rtl/wrf_coeff.v
	$(ARITH_SIM)/coeff/Varith_coeff_tb +vectors=$(ARITH_VECTORS)
	$(ARITH_VERILATOR) --top-module arith_hfilter_tb -GH_LANES=2 -Mdir $(ARITH_SIM)/hfilter2 \
	    tests/unit/arith_hfilter_tb.sv rtl/wrf_hfilter.v rtl/wrf_coeff.v
	$(ARITH_SIM)/hfilter2/Varith_hfilter_tb +vectors=$(ARITH_VECTORS)
	$(ARITH_VERILATOR) --top-module arith_hfilter_tb -GH_LANES=1 -Mdir $(ARITH_SIM)/hfilter1 \
	    tests/unit/arith_hfilter_tb.sv rtl/wrf_hfilter.v rtl/wrf_coeff.v
	$(ARITH_SIM)/hfilter1/Varith_hfilter_tb +vectors=$(ARITH_VECTORS)
	$(ARITH_VERILATOR) --top-module arith_vfilter_tb -Mdir $(ARITH_SIM)/vfilter \
	    tests/unit/arith_vfilter_tb.sv rtl/wrf_vfilter.v rtl/wrf_coeff.v
	$(ARITH_SIM)/vfilter/Varith_vfilter_tb +vectors=$(ARITH_VECTORS)
