# ----------------------------------------------------------------------------
# handoff.mk  Hand-off release of both levels for chip integration
# ----------------------------------------------------------------------------

ifeq ($(origin orfs),undefined)
include flow/flow.mk
endif

RELEASE           := build/release
RELEASE_WORK      := $(RELEASE)/work
RELEASE_CORES     ?= 4

# Each level's routed database and its files (6_final.odb, .gds, .v, .spef)
# are read from its results folder, and the top's sessions read the
# partition's flow views, as its flow does.
RELEASE_FROM_wrf_filter  ?= $(FILTER_RESULTS)
RELEASE_FROM_meerkat_wrf ?= $(TOP_RESULTS)
RELEASE_FILTER_VIEWS     ?= $(abspath $(FILTER_RESULTS))
RELEASE_SIGNOFF_wrf_filter  ?= build/signoff/wrf_filter/timing/func
RELEASE_SIGNOFF_meerkat_wrf ?= build/signoff/meerkat_wrf/timing/func

# The commit whose flow built a level's database can't be read from the
# database, so it is given here (the run record names it).
RELEASE_FLOW_COMMIT_wrf_filter  ?= unrecorded
RELEASE_FLOW_COMMIT_meerkat_wrf ?= unrecorded
RELEASE_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- flow/handoff flow/handoff.mk constraints),-modified)

RELEASE_TOLERANCE ?= 1

#                  name   libraries   derates
release_corners := ss:WC:SS ff:BC:FF tt:TC:TT
release_modes   := func shift

release_run = $(call orfs,$(1)) RESULTS_DIR=$(RELEASE_FROM_$(1)) WORK_HOME=$(RELEASE_WORK)/$(1) \
	LOG_DIR=$(RELEASE_WORK)/$(1) REPORTS_DIR=$(RELEASE_WORK)/$(1) OBJECTS_DIR=$(RELEASE_WORK)/$(1) \
	NUM_CORES=$(RELEASE_CORES) FILTER_VIEWS=$(RELEASE_FILTER_VIEWS) \
	WRF_RELEASE_DIR=$(abspath $(RELEASE)/$(1)) WRF_RELEASE_WORK=$(abspath $(RELEASE_WORK)/$(1)) \
	WRF_HANDOFF=$(abspath flow/handoff) \
	run RUN_SCRIPT=$(abspath flow/handoff/$(2).tcl) RUN_LOG_NAME_STEM=$(3)

level_layer = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)

.PHONY: release release-checks-bad
.PHONY: $(foreach step,release release-copy release-views release-sdc release-models release-checks \
	lef-check gds-check sdc-check model-check,$(addsuffix -$(step),$(FLOW_LEVELS)))

release: $(addsuffix -release,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
$(addsuffix -release,$(FLOW_LEVELS)): %-release:
	rm -rf $(RELEASE)/$* $(RELEASE_WORK)/$*
	mkdir -p $(RELEASE)/$* $(RELEASE_WORK)/$*
	$(MAKE) -f flow/handoff.mk $*-release-copy $*-release-views $*-release-sdc $*-release-models
	cp flow/handoff/grade_derate.tcl flow/handoff/layer_rules.tcl constraints/wrf_derate.tcl $(RELEASE)/$*/
	$(MAKE) -f flow/handoff.mk $*-release-checks
	python3 flow/handoff/manifest.py $(RELEASE)/$* --commit $(RELEASE_COMMIT) \
		--flow-commit "$(RELEASE_FLOW_COMMIT_$*)" \
		$*.gds=6_final.gds:flow $*.v=6_final.v:flow $*.spef=6_final.spef:flow \
		$*_lvs.v=6_final.odb:release $*.lef=6_final.odb:release \
		$(foreach mode,$(release_modes),$*_$(mode).sdc=6_final.odb+6_final.spef+constraints/$*.sdc:release) \
		$(foreach corner,$(release_corners),$*_$(call view_field,$(corner),1).lib=6_final.odb+6_final.spef:release) \
		$*_models.txt=6_final.odb+6_final.spef:release \
		grade_derate.tcl=flow/handoff/grade_derate.tcl:release layer_rules.tcl=flow/handoff/layer_rules.tcl:release \
		wrf_derate.tcl=constraints/wrf_derate.tcl:release

# The flow's GDS already holds the partitions' layout (gds-check), and its
# extraction has one corner, whose SPEF serves every timing corner.
$(addsuffix -release-copy,$(FLOW_LEVELS)): %-release-copy:
	$(foreach kind,odb gds v spef,test -f $(RELEASE_FROM_$*)/6_final.$(kind) &&) true
	cp $(RELEASE_FROM_$*)/6_final.gds $(RELEASE)/$*/$*.gds
	cp $(RELEASE_FROM_$*)/6_final.v $(RELEASE)/$*/$*.v
	cp $(RELEASE_FROM_$*)/6_final.spef $(RELEASE)/$*/$*.spef

$(addsuffix -release-views,$(FLOW_LEVELS)): %-release-views:
	$(call release_run,$*,views,views)

$(addsuffix -release-sdc,$(FLOW_LEVELS)): %-release-sdc:
	$(foreach mode,$(release_modes),$(call release_run,$*,sdc,sdc_$(mode)) \
		CORNERS= CORNER=WC WRF_DERATE_CORNER=SS WRF_RELEASE_MODE=$(mode) &&) true

# Each corner in a session of its own: with several corners loaded, the fast
# model would get the slow clock-to-output.
$(addsuffix -release-models,$(FLOW_LEVELS)): %-release-models:
	$(foreach corner,$(release_corners),$(call release_run,$*,model,model_$(call view_field,$(corner),1)) \
		CORNERS= CORNER=$(call view_field,$(corner),2) WRF_DERATE_CORNER=$(call view_field,$(corner),3) \
		WRF_RELEASE_CORNER=$(call view_field,$(corner),1) &&) true

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(addsuffix -release-checks,$(FLOW_LEVELS)): %-release-checks: %-gds-check %-lef-check %-sdc-check %-model-check

gds_blocks = $(if $(filter meerkat_wrf,$(1)),wrf_filter:4)

$(addsuffix -gds-check,$(FLOW_LEVELS)): %-gds-check:
	klayout -b -r flow/handoff/gds_check.py -rd gds=$(RELEASE)/$*/$*.gds -rd top=$* \
		-rd blocks="$(call gds_blocks,$*)" -rd empty="fakeram_256x128 fakeram7_64x256"

lef_check = WRF_LEF_DESIGN=$(1) WRF_LEF_FILE=$(2) WRF_LEF_NETLIST=$(RELEASE)/$(1)/$(1).v \
	WRF_LEF_TECH=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	WRF_LEF_TOP_LAYER=$(call level_layer,$(1),MAX_ROUTING_LAYER) WRF_HANDOFF=$(abspath flow/handoff) \
	timeout 600 openroad -no_init -exit flow/handoff/lef_check.tcl

$(addsuffix -lef-check,$(FLOW_LEVELS)): %-lef-check:
	$(call lef_check,$*,$(RELEASE)/$*/$*.lef) > $(RELEASE_WORK)/$*/lef_check.log 2>&1 || \
		{ tail -n 30 $(RELEASE_WORK)/$*/lef_check.log; exit 1; }
	grep "^PASS  lef_check" $(RELEASE_WORK)/$*/lef_check.log

# Both modes' SDC files in one session, read over the netlist alone
$(addsuffix -sdc-check,$(FLOW_LEVELS)): %-sdc-check:
	$(call release_run,$*,sdc_check,sdc_check) CORNERS= CORNER=WC > $(RELEASE_WORK)/$*/sdc_check.out 2>&1 || \
		{ grep -v "STA-1212" $(RELEASE_WORK)/$*/sdc_check.out | tail -n 20; exit 1; }
	grep "^PASS  sdc_check" $(RELEASE_WORK)/$*/sdc_check.out

model_corners = $(foreach corner,$(release_corners),--corner $(call view_field,$(corner),1) \
	$(RELEASE)/$(1)/$(1)_$(call view_field,$(corner),1).lib \
	$(RELEASE_WORK)/$(1)/$(1)_$(call view_field,$(corner),1)_reference.tsv \
	$(RELEASE_WORK)/$(1)/$(1)_$(call view_field,$(corner),1)_unloaded.tsv \
	$(RELEASE_SIGNOFF_$(1))/$(call view_field,$(corner),3)/sta.tsv)

$(addsuffix -model-check,$(FLOW_LEVELS)): %-model-check:
	python3 flow/handoff/compare_models.py $* $(RELEASE)/$*/$*_models.txt \
		$(call model_corners,$*) --tolerance $(RELEASE_TOLERANCE)

# Each check on a bad input must fail: the partition's abstract cut in half,
# its SDC naming a reference pin that the netlist lacks, and its FF model
# compared with the SS timing.
RELEASE_BAD := $(RELEASE_WORK)/bad

release-checks-bad:
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)
	head -c $$(( $$(stat -c %s $(RELEASE)/wrf_filter/wrf_filter.lef) / 2 )) $(RELEASE)/wrf_filter/wrf_filter.lef \
		> $(RELEASE_BAD)/wrf_filter.lef
	! $(call lef_check,wrf_filter,$(RELEASE_BAD)/wrf_filter.lef) > $(RELEASE_BAD)/lef_check.log 2>&1
	grep "^FAIL  lef_check" $(RELEASE_BAD)/lef_check.log
	cp $(RELEASE)/wrf_filter/wrf_filter.v $(RELEASE)/wrf_filter/wrf_filter_shift.sdc $(RELEASE_BAD)/
	sed '0,/-reference_pin \[get_pins {/s//&missing_/' $(RELEASE)/wrf_filter/wrf_filter_func.sdc \
		> $(RELEASE_BAD)/wrf_filter_func.sdc
	! $(call release_run,wrf_filter,sdc_check,sdc_check_bad) CORNERS= CORNER=WC \
		WRF_RELEASE_DIR=$(abspath $(RELEASE_BAD)) > $(RELEASE_BAD)/sdc_check.log 2>&1
	grep "^FAIL  sdc_check wrf_filter func" $(RELEASE_BAD)/sdc_check.log
	! python3 flow/handoff/compare_models.py wrf_filter $(RELEASE_BAD)/models.txt \
		--corner ss $(RELEASE)/wrf_filter/wrf_filter_ff.lib $(RELEASE_WORK)/wrf_filter/wrf_filter_ss_reference.tsv \
		$(RELEASE_WORK)/wrf_filter/wrf_filter_ss_unloaded.tsv $(RELEASE_SIGNOFF_wrf_filter)/SS/sta.tsv \
		> $(RELEASE_BAD)/models.log 2>&1
	grep "^FAIL  ss row_data setup" $(RELEASE_BAD)/models.log
