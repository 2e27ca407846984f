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
include flow/flow.mk

SIGNOFF_OUT := build/signoff

.PHONY: all test unit function early

# ----------------------------------------------------------------------------
# Everything that the committed files rebuild
# ----------------------------------------------------------------------------
all: wrf_filter-place meerkat_wrf-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: model-test unit function ci-flow check-floorplan-bad early

unit: unit-arith gather-lint gather-unit part-unit unit-front cache-unit

# Sign-off's function group on both levels, each in a folder of its own
function:
	signoff run signoff/meerkat_wrf.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/meerkat_wrf.function
	signoff run signoff/wrf_filter.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/wrf_filter.function

# Constraints and taps before routing: the partition's placed database and
# the top's synthesized netlist
early: $(FILTER_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/1_synth.v
	signoff run signoff/wrf_filter.toml --early $(FILTER_RESULTS)/3_3_place_gp.odb \
	    --out $(SIGNOFF_OUT)/wrf_filter.early
	signoff run signoff/meerkat_wrf.toml --early $(TOP_RESULTS)/1_synth.v \
	    --out $(SIGNOFF_OUT)/meerkat_wrf.early
