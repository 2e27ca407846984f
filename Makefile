# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Meerkat-WRF
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := all

include model/model.mk
include model/protocol/protocol.mk
include tests/unit/arith.mk
include tests/unit/gather.mk
include tests/unit/part.mk
include tests/unit/front.mk
include tests/unit/cache.mk
include tests/unit/closure.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

SIGNOFF_OUT := build/signoff

.PHONY: all test unit function early power-sources

# ----------------------------------------------------------------------------
# Everything that the committed files rebuild
# ----------------------------------------------------------------------------
# Each level's stages whose inputs changed are removed first (flow/stages.py),
# so that a kept build folder under a checkout laid anew redoes only those.
all:
	$(MAKE) -f flow/flow.mk wrf_filter-stages
	$(MAKE) -f flow/flow.mk wrf_filter-handoff
	$(MAKE) -f flow/flow.mk meerkat_wrf-stages
	$(MAKE) -f flow/flow.mk meerkat_wrf-handoff
	$(MAKE) release

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow and the function checks run side by side, with eight and six
# threads.
SIGNOFF_CORES ?= 6

.PHONY: test-function test-flow

test:
	mkdir -p build
	$(MAKE) test-flow > build/test-flow.log 2>&1 & flow=$$!; \
	status=0; \
	$(MAKE) test-function || status=1; \
	wait $$flow || { tail -n 60 build/test-flow.log; status=1; }; \
	grep -h "^PASS\|^FAIL\|^ERROR\|^SIGNOFF\|check_floorplan:\|ci_check:" build/test-flow.log; \
	exit $$status

test-function: model-test unit function

test-flow: ci-flow ci-check-bad check-floorplan-bad early

unit: unit-arith gather-lint gather-unit part-unit unit-front cache-unit stages-unit closure-unit

# Content stamps of the flow's stages
.PHONY: stages-unit
stages-unit:
	python3 tests/unit/stages_test.py

# Sign-off's function checks on both levels, coverage included, each in a
# folder of its own
function:
	signoff run signoff/meerkat_wrf.toml --only lock,design,bench,mutants,coverage \
	    -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/meerkat_wrf.function
	signoff run signoff/wrf_filter.toml --only lock,design,bench,mutants,coverage \
	    -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/wrf_filter.function

# Constraints and taps before routing, on the partition's globally placed
# database and on the top's synthesized netlist. The top reads the partition
# as the abstract of that database. Both are built in a folder of their own
# (EARLY_BUILD), so that the routed partition's views and the top's stages
# in build/flow are left as they are.
EARLY_BUILD := build/flow-early

early:
	test -f $(FILTER_RESULTS)/3_3_place_gp.odb
	rm -rf $(EARLY_BUILD)
	mkdir -p $(EARLY_BUILD)/wrf_filter/results
	cp $(FILTER_RESULTS)/3_3_place_gp.odb $(EARLY_BUILD)/wrf_filter/results/
	$(MAKE) -f flow/flow.mk FLOW_BUILD=$(EARLY_BUILD) wrf_filter-abstract \
	    FILTER_ABSTRACT_SOURCE=3_3_place_gp
	$(MAKE) -f flow/flow.mk FLOW_BUILD=$(EARLY_BUILD) meerkat_wrf-synth \
	    FILTER_VIEWS=$(abspath $(EARLY_BUILD))/wrf_filter/results
	signoff run signoff/wrf_filter.toml --early $(EARLY_BUILD)/wrf_filter/results/3_3_place_gp.odb \
	    --out $(SIGNOFF_OUT)/wrf_filter.early
	signoff run signoff/meerkat_wrf.toml --early $(EARLY_BUILD)/meerkat_wrf/results/1_2_yosys.v \
	    --out $(SIGNOFF_OUT)/meerkat_wrf.early

# ----------------------------------------------------------------------------
# Feed points for static IR drop
# ----------------------------------------------------------------------------
# The top's bumps and the partition's contacts follow from the top's grid,
# which the floorplan stage builds.
power-sources:
	WRF_POWER_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	WRF_POWER_TOP=signoff/meerkat_wrf.bumps.toml \
	WRF_POWER_PARTITION=signoff/wrf_filter.contacts.toml \
	    openroad -no_init -exit flow/power_sources.tcl

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Each level is built to GDS with its hand-off views and signed off in a
# folder of its own, the partition first, since the top reads its views and
# its power. The partition's sign-off runs beside the top's build, which
# needs only the partition's views. A failing check stops nothing: every
# level and every project check runs, and the summary at the end fails if
# any of them failed.
SIGNOFF_FULL_CORES      ?= 8
SIGNOFF_PARTITION_CORES ?= 4

.PHONY: signoff signoff-summary

signoff:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -f flow/flow.mk wrf_filter-stages
	$(MAKE) -f flow/flow.mk wrf_filter-handoff FLOW_CORES=$(FLOW_CORES)
	signoff run signoff/wrf_filter.toml -j $(SIGNOFF_PARTITION_CORES) \
	    --out $(SIGNOFF_OUT)/wrf_filter > $(SIGNOFF_OUT)/wrf_filter.log 2>&1 & partition=$$!; \
	$(MAKE) -f flow/flow.mk meerkat_wrf-stages && \
	$(MAKE) -f flow/flow.mk meerkat_wrf-handoff FLOW_CORES=$(FLOW_CORES); status=$$?; \
	wait $$partition; exit $$status
	-signoff run signoff/meerkat_wrf.toml -j $(SIGNOFF_FULL_CORES) \
	    --out $(SIGNOFF_OUT)/meerkat_wrf > $(SIGNOFF_OUT)/meerkat_wrf.log 2>&1
	-$(MAKE) -k checks > $(SIGNOFF_OUT)/checks.log 2>&1
	$(MAKE) signoff-summary

# ----------------------------------------------------------------------------
# Closure record
# ----------------------------------------------------------------------------
# doc/closure.rst from both levels' sign-off reports in build/signoff, the
# pending reasons and the project's clock-layer, SLVT and latency checks on
# the routed levels, whose outputs are kept in build/closure. A failing
# check is a figure of the record, so its status does not stop the record;
# an output that scripts/closure_record.py can't read stops it.
# CLOSURE_RUN names the run, as in "run 21"; CLOSURE_PARTITION_RUN and
# CLOSURE_PARTITION_COMMIT name the partition's, where it is another run's.
CLOSURE_DIR := build/closure
.PHONY: closure-record
closure-record:
	test -n "$(CLOSURE_RUN)" || { echo "closure-record: CLOSURE_RUN names the run" >&2; exit 1; }
	mkdir -p $(CLOSURE_DIR)
	-$(MAKE) -s check-clock-layers CHECK_LEVELS=wrf_filter > $(CLOSURE_DIR)/clock_layers_wrf_filter.txt 2>&1
	-$(MAKE) -s check-clock-layers CHECK_LEVELS=meerkat_wrf > $(CLOSURE_DIR)/clock_layers_meerkat_wrf.txt 2>&1
	-$(MAKE) -s check-slvt > $(CLOSURE_DIR)/slvt.txt 2>&1
	-$(MAKE) -s check-latency > $(CLOSURE_DIR)/latency.txt 2>&1
	python3 scripts/closure_record.py --run "$(CLOSURE_RUN)" \
	    $(if $(CLOSURE_COMMIT),--commit $(CLOSURE_COMMIT)) \
	    $(if $(CLOSURE_PARTITION_RUN),--partition-run "$(CLOSURE_PARTITION_RUN)" --partition-commit $(CLOSURE_PARTITION_COMMIT)) \
	    --clock-layers wrf_filter=$(CLOSURE_DIR)/clock_layers_wrf_filter.txt \
	    --clock-layers meerkat_wrf=$(CLOSURE_DIR)/clock_layers_meerkat_wrf.txt \
	    --slvt $(CLOSURE_DIR)/slvt.txt --latency $(CLOSURE_DIR)/latency.txt --out doc/closure.rst

signoff-summary:
	grep -h "^PASS\|^FAIL\|^OPEN\|^SIGNOFF" $(SIGNOFF_OUT)/wrf_filter.log $(SIGNOFF_OUT)/meerkat_wrf.log
	grep -h "^PASS\|^FAIL" $(SIGNOFF_OUT)/checks.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(SIGNOFF_OUT)/wrf_filter.log $(SIGNOFF_OUT)/meerkat_wrf.log
	! grep -q "^FAIL" $(SIGNOFF_OUT)/checks.log
