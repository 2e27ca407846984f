# ----------------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, on each built level
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
CHECKS_BUILD  ?= build/checks

CHECK_FILTER_RESULTS ?= build/flow/wrf_filter/results
CHECK_TOP_RESULTS    ?= build/flow/meerkat_wrf/results

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: check-reset-sim check-reset-sim-bad check-latency check-latency-bad
.PHONY: check-scan-sim check-scan-sim-bad check-flat-timing check-flat-timing-bad
.PHONY: check-targets check-targets-bad check-floorplan-final check-floorplan-final-bad check-slvt check-slvt-bad check-derates check-derates-bad
.PHONY: checks checks-bad

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# The kit's bank model ORs a write into the old word and prints a line on
# every unknown address, so the simulations use a copy that writes plainly
# and stays quiet.
CHECK_MODELS := $(CHECKS_BUILD)/models
CHECK_BANK   := $(CHECK_MODELS)/fakeram_256x128.v
CHECK_ICG    := $(CHECK_MODELS)/ICGx1_ASAP7_75t_R.v

$(CHECK_BANK): $(ASAP7_DIR)/verilog/fakeram_256x128.v
	mkdir -p $(dir $@)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/^ *specify/,/^ *endspecify/d' -e '/reg notifier;/d' -e '/\$$display/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# The kit's clock gate model is built on a primitive that the cell models
# below do not carry. The copy is a latch open while the clock is low, as in
# the cell.
define CHECK_ICG_MODEL
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
    reg enabled;
    always @(*)
        if (!CLK)
            enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
endef
export CHECK_ICG_MODEL

$(CHECK_ICG):
	mkdir -p $(dir $@)
	printf '%s\n' "$$CHECK_ICG_MODEL" > $@

# ----------------------------------------------------------------------------
# Four-state reset simulation of the top's RTL
# ----------------------------------------------------------------------------
RESET_BUILD := $(CHECKS_BUILD)/reset_sim
RESET_RTL   ?= $(CHECK_RTL)

check-reset-sim: $(CHECK_BANK) $(CHECK_ICG)
	mkdir -p $(RESET_BUILD)
	iverilog -g2012 -o $(RESET_BUILD)/reset_check.vvp -s reset_check_tb \
	    scripts/reset_check_tb.v $(RESET_RTL) sim/fakeram7_64x256.v $(CHECK_BANK) $(CHECK_ICG)
	vvp -n $(RESET_BUILD)/reset_check.vvp > $(RESET_BUILD)/reset_check.log 2>&1 || true
	grep "reset_sim" $(RESET_BUILD)/reset_check.log
	! grep -q "^FAIL" $(RESET_BUILD)/reset_check.log
	grep -q "^PASS  reset_sim" $(RESET_BUILD)/reset_check.log

# The same simulation with the merge's pred_valid register left without reset
# must fail.
check-reset-sim-bad: $(CHECK_BANK) $(CHECK_ICG)
	mkdir -p $(RESET_BUILD)/bad
	sed -e 's/^\( *\)pred_valid *<= *1.b0;/\1pred_valid <= pred_valid;/' rtl/wrf_merge.v > $(RESET_BUILD)/bad/wrf_merge.v
	! cmp -s rtl/wrf_merge.v $(RESET_BUILD)/bad/wrf_merge.v
	$(MAKE) --no-print-directory -f scripts/checks.mk check-reset-sim CHECKS_BUILD=$(CHECKS_BUILD)/bad \
	    RESET_RTL="$(filter-out rtl/wrf_merge.v,$(CHECK_RTL)) $(RESET_BUILD)/bad/wrf_merge.v" \
	    > $(RESET_BUILD)/bad.log 2>&1; test $$? -ne 0
	grep "FAIL  reset_sim" $(RESET_BUILD)/bad.log

# ----------------------------------------------------------------------------
# Bank-to-window latency on the top's RTL
# ----------------------------------------------------------------------------
LATENCY_BUILD := $(CHECKS_BUILD)/latency
LATENCY_LIMIT ?= 6

check-latency: $(CHECK_BANK) $(CHECK_ICG)
	mkdir -p $(LATENCY_BUILD)
	iverilog -g2012 -o $(LATENCY_BUILD)/latency_check.vvp -s latency_check_tb \
	    scripts/latency_check_tb.v $(CHECK_RTL) sim/fakeram7_64x256.v $(CHECK_BANK) $(CHECK_ICG)
	vvp -n $(LATENCY_BUILD)/latency_check.vvp +limit=$(LATENCY_LIMIT) > $(LATENCY_BUILD)/latency_check.log 2>&1 || true
	grep "latency" $(LATENCY_BUILD)/latency_check.log
	! grep -q "^FAIL" $(LATENCY_BUILD)/latency_check.log
	grep -q "^PASS  latency" $(LATENCY_BUILD)/latency_check.log

# The same run held to four cycles must fail.
check-latency-bad:
	$(MAKE) --no-print-directory -f scripts/checks.mk check-latency LATENCY_LIMIT=4 \
	    CHECKS_BUILD=$(CHECKS_BUILD)/bad > $(CHECKS_BUILD)/latency_bad.log 2>&1; test $$? -ne 0
	grep "FAIL  latency.*limit 4" $(CHECKS_BUILD)/latency_bad.log

# ----------------------------------------------------------------------------
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------
# The cells are modelled from the kit's Liberty functions. Clock gates have
# no function there, so each size and flavor gets a copy of the model above.
CHECK_CELLS := $(CHECK_MODELS)/asap7_cells.v
ICG_CELLS   := $(foreach drive,1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC,$(foreach vt,L R SL,ICGx$(drive)_ASAP7_75t_$(vt)))
CELL_LIBS   := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(CHECK_CELLS): $(CELL_LIBS)
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"
	grep -q "^module SDFHx1_ASAP7_75t_R" $@
	! grep -q "^module ICG" $@
	for cell in $(ICG_CELLS); do printf '%s\n' "$$CHECK_ICG_MODEL" | sed "s/ICGx1_ASAP7_75t_R/$$cell/" >> $@; done

# The netlist is written from the routed database, or from the placed one
# until routing is done.
level_odb = $(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb)
SCAN_FILTER_ODB ?= $(call level_odb,$(CHECK_FILTER_RESULTS))
SCAN_TOP_ODB    ?= $(call level_odb,$(CHECK_TOP_RESULTS))
SCAN_BUILD      := $(CHECKS_BUILD)/scan_sim
SCAN_MODELS      = $(CHECK_CELLS) $(CHECK_BANK) sim/fakeram7_64x256.v

write_netlist = echo 'read_db $(1); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2)' > $(2).tcl && \
	openroad -no_init -exit $(2).tcl > $(2).log 2>&1 && test -s $(2)
scan_flops    = $$(grep -c '^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* ' $(1))

# Each level is shifted for at most as many cycles as it has scan flops.
check-scan-sim: $(SCAN_MODELS)
	mkdir -p $(SCAN_BUILD)
	test -f $(SCAN_FILTER_ODB)
	test -f $(SCAN_TOP_ODB)
	$(call write_netlist,$(SCAN_FILTER_ODB),$(SCAN_BUILD)/wrf_filter.v)
	$(call write_netlist,$(SCAN_TOP_ODB),$(SCAN_BUILD)/meerkat_wrf.v)
	iverilog -g2012 -o $(SCAN_BUILD)/wrf_filter.vvp -s scan_check_tb \
	    scripts/scan_check_tb.v $(SCAN_BUILD)/wrf_filter.v $(SCAN_MODELS)
	flops=$(call scan_flops,$(SCAN_BUILD)/wrf_filter.v); \
	vvp -n $(SCAN_BUILD)/wrf_filter.vvp +flops=$$flops +max_cycles=$$flops \
	    > $(SCAN_BUILD)/wrf_filter.log 2>&1 || true
	iverilog -g2012 -DSCAN_TOP -o $(SCAN_BUILD)/meerkat_wrf.vvp -s scan_check_tb \
	    scripts/scan_check_tb.v $(SCAN_BUILD)/meerkat_wrf.v $(SCAN_BUILD)/wrf_filter.v $(SCAN_MODELS)
	copies=$$(grep -c '^ *wrf_filter ' $(SCAN_BUILD)/meerkat_wrf.v); \
	flops=$$(( $(call scan_flops,$(SCAN_BUILD)/meerkat_wrf.v) + copies * $(call scan_flops,$(SCAN_BUILD)/wrf_filter.v) )); \
	vvp -n $(SCAN_BUILD)/meerkat_wrf.vvp +flops=$$flops +max_cycles=$$flops \
	    > $(SCAN_BUILD)/meerkat_wrf.log 2>&1 || true
	grep "scan_sim" $(SCAN_BUILD)/wrf_filter.log $(SCAN_BUILD)/meerkat_wrf.log
	! grep -q "^FAIL" $(SCAN_BUILD)/wrf_filter.log $(SCAN_BUILD)/meerkat_wrf.log
	grep -q "^PASS  scan_sim" $(SCAN_BUILD)/wrf_filter.log
	grep -q "^PASS  scan_sim" $(SCAN_BUILD)/meerkat_wrf.log

# A flop with its scan enable tied low breaks its chain, so the partition's
# simulation on such a netlist must fail.
check-scan-sim-bad: $(SCAN_MODELS)
	mkdir -p $(SCAN_BUILD)/bad
	test -f $(SCAN_FILTER_ODB)
	$(call write_netlist,$(SCAN_FILTER_ODB),$(SCAN_BUILD)/bad/wrf_filter.v)
	sed -i '0,/\.SE(\([^)]*\))/s//.SE(1'"'"'b0)/' $(SCAN_BUILD)/bad/wrf_filter.v
	grep -q "\.SE(1'b0)" $(SCAN_BUILD)/bad/wrf_filter.v
	iverilog -g2012 -o $(SCAN_BUILD)/bad/wrf_filter.vvp -s scan_check_tb \
	    scripts/scan_check_tb.v $(SCAN_BUILD)/bad/wrf_filter.v $(SCAN_MODELS)
	flops=$(call scan_flops,$(SCAN_BUILD)/bad/wrf_filter.v); \
	vvp -n $(SCAN_BUILD)/bad/wrf_filter.vvp +flops=$$flops +max_cycles=$$flops \
	    > $(SCAN_BUILD)/bad/wrf_filter.log 2>&1 || true
	grep "^FAIL  scan_sim" $(SCAN_BUILD)/bad/wrf_filter.log
	! grep -q "^PASS" $(SCAN_BUILD)/bad/wrf_filter.log

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure, on the routed databases
# ----------------------------------------------------------------------------
TARGET_FILTER_ODB ?= $(CHECK_FILTER_RESULTS)/6_final.odb
TARGET_TOP_ODB    ?= $(CHECK_TOP_RESULTS)/6_final.odb
TARGET_BUILD      := $(CHECKS_BUILD)/targets
SLVT_LIMIT        ?= 32

corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan, pins, layers, macros and scan on each routed level, as in CI
check-floorplan-final:
	CHECK_LEVEL=wrf_filter CHECK_CONFIG=flow/wrf_filter/config.mk CHECK_ODB=$(TARGET_FILTER_ODB) \
	    openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=meerkat_wrf CHECK_CONFIG=flow/meerkat_wrf/config.mk CHECK_ODB=$(TARGET_TOP_ODB) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# The top with a wire through the keep-out on M2 and a signal wire on M8
# must fail both rules.
check-floorplan-final-bad:
	mkdir -p $(TARGET_BUILD)
	test -f $(TARGET_TOP_ODB)
	CHECK_ODB=$(TARGET_TOP_ODB) CHECK_BAD_ODB=$(TARGET_BUILD)/bad_wires.odb \
	    openroad -no_init -exit scripts/bad_wires.tcl > $(TARGET_BUILD)/bad_wires.log 2>&1
	! CHECK_LEVEL=meerkat_wrf CHECK_CONFIG=flow/meerkat_wrf/config.mk CHECK_ODB=$(TARGET_BUILD)/bad_wires.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(TARGET_BUILD)/floorplan_bad.log 2>&1
	grep "FAIL  keepout.*keepout_probe routed on M2" $(TARGET_BUILD)/floorplan_bad.log
	grep "FAIL  layers.*layer_probe on M8" $(TARGET_BUILD)/floorplan_bad.log

check-slvt:
	CHECK_LEVEL=wrf_filter CHECK_ODB=$(TARGET_FILTER_ODB) CHECK_SLVT_LIMIT=$(SLVT_LIMIT) \
	    openroad -no_init -exit scripts/check_vt.tcl
	CHECK_LEVEL=meerkat_wrf CHECK_ODB=$(TARGET_TOP_ODB) CHECK_SLVT_LIMIT=$(SLVT_LIMIT) \
	    openroad -no_init -exit scripts/check_vt.tcl

# The same count held to 10% must fail.
check-slvt-bad:
	! CHECK_LEVEL=wrf_filter CHECK_ODB=$(TARGET_FILTER_ODB) CHECK_SLVT_LIMIT=10 \
	    openroad -no_init -exit scripts/check_vt.tcl > $(CHECKS_BUILD)/slvt_bad.log 2>&1
	grep "FAIL  slvt.*limit 10%" $(CHECKS_BUILD)/slvt_bad.log

# The derates as each level's SDC sets them in a timer, at the slow and fast
# corners in both modes. The top is read flat with the partition's netlist.
derate_run = ( $(6) CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_LIBS="$(call corner_libs,$(2))" \
	CHECK_NETLISTS="$(4)" CHECK_SDC=constraints/$(1).sdc CHECK_OUT=$(5)/$(1)_$(2)_$(3).sdc \
	sta -no_init -no_splash -exit scripts/check_derates.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1; \
	status=$$?; grep -A20 "derates" $(5)/$(1)_$(2)_$(3).log | grep -v "^Warning"; exit $$status )

check-derates:
	mkdir -p $(TARGET_BUILD)
	test -f $(TARGET_FILTER_ODB)
	test -f $(TARGET_TOP_ODB)
	$(call write_netlist,$(TARGET_FILTER_ODB),$(TARGET_BUILD)/wrf_filter.v)
	$(call write_netlist,$(TARGET_TOP_ODB),$(TARGET_BUILD)/meerkat_wrf.v)
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	    $(call derate_run,wrf_filter,$(corner),$(mode),$(TARGET_BUILD)/wrf_filter.v,$(TARGET_BUILD)) && \
	    $(call derate_run,meerkat_wrf,$(corner),$(mode),$(TARGET_BUILD)/meerkat_wrf.v $(TARGET_BUILD)/wrf_filter.v,$(TARGET_BUILD)) &&)) true

# With the clock cells' aging term missing at FF, the check must fail.
check-derates-bad:
	mkdir -p $(TARGET_BUILD)/bad
	test -f $(TARGET_FILTER_ODB)
	$(call write_netlist,$(TARGET_FILTER_ODB),$(TARGET_BUILD)/bad/wrf_filter.v)
	sed 's/^\( *FF *{1.05 *\)1.08/\11.05/' constraints/wrf_derate.tcl > $(TARGET_BUILD)/bad/wrf_derate.tcl
	! cmp -s constraints/wrf_derate.tcl $(TARGET_BUILD)/bad/wrf_derate.tcl
	! $(call derate_run,wrf_filter,FF,func,$(TARGET_BUILD)/bad/wrf_filter.v,$(TARGET_BUILD)/bad,WRF_CONSTRAINTS=$(TARGET_BUILD)/bad)
	grep "FAIL  derates.*clock late.*wanted 1.08" $(TARGET_BUILD)/bad/wrf_filter_FF_func.log

check-targets: check-floorplan-final check-slvt check-derates check-latency

check-targets-bad: check-floorplan-final-bad check-slvt-bad check-derates-bad check-latency-bad

# ----------------------------------------------------------------------------
# Flat timing of the top with its four partitions
# ----------------------------------------------------------------------------
# Each level's final netlist and the parasitics that sign-off extracted from
# it, one session for each corner and mode.
FLAT_TOP_NETLIST    ?= $(CHECK_TOP_RESULTS)/6_final.v
FLAT_FILTER_NETLIST ?= $(CHECK_FILTER_RESULTS)/6_final.v
FLAT_TOP_SPEF       ?= build/signoff/meerkat_wrf/parasitics/CORNER.spef
FLAT_FILTER_SPEF    ?= build/signoff/wrf_filter/parasitics/CORNER.spef
# Sign-off's constraints as read, for the registers that its port delays
# count from
FLAT_SIGNOFF_SDC    ?= build/signoff/meerkat_wrf/timing/MODE/CORNER/effective.sdc
FLAT_UNANNOTATED    ?= 16
FLAT_BUILD          := $(CHECKS_BUILD)/flat_timing
FLAT_RUNS           := SS-func SS-shift FF-func FF-shift

# An ASAP7 clock gate held open by scan_en passes no rising edge in the
# timer, because a condition on its falling arc disables the default arc.
# The runs read copies of the sequential Liberty without that condition, so
# that shift mode times the registers behind the gates.
FLAT_LIBERTY := $(FLAT_BUILD)/liberty
flat_seq  = $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_libs = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,\
	$(call corner_libs,$(1))) $(foreach vt,LVT RVT SLVT,$(call flat_seq,$(vt),$(1)))

$(FLAT_LIBERTY)/%.lib: $(ASAP7_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	! cmp -s $< $@
	perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\)/ ? 1 : 0)' $@

flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call flat_libs,$(1))" \
	FLAT_NETLISTS="$(FLAT_FILTER_NETLIST) $(FLAT_TOP_NETLIST)" \
	FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) FLAT_FILTER_SPEF=$(subst CORNER,$(1),$(FLAT_FILTER_SPEF)) \
	FLAT_INSTANCES="u_filter0 u_filter1 u_filter2 u_filter3" FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED) \
	FLAT_SDC=constraints/meerkat_wrf.sdc FLAT_SIGNOFF_SDC=$(subst MODE,$(2),$(subst CORNER,$(1),$(FLAT_SIGNOFF_SDC))) \
	FLAT_REPORT=$(FLAT_BUILD)/$(1)-$(2).rpt \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)-$(2).log 2>&1

# Every warning or error line of a run must be one of the known lines below:
# the kit's Liberty warnings, and clk_lite, whose divider lies outside the
# block, so that no path leads to it from clk_core.
FLAT_KNOWN_WARNINGS := Warning 1212: .*timing group from output port\|Warning 1062: generated clock clk_lite source pin clk_lite missing paths from master clock clk_core

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(foreach vt,LVT RVT SLVT,$(call flat_seq,$(vt),SS) $(call flat_seq,$(vt),FF))
	mkdir -p $(FLAT_BUILD)
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))); status=$$?; \
	grep "flat_timing" $(FLAT_BUILD)/$*.log; \
	unknown=$$(grep -i "warning\|error" $(FLAT_BUILD)/$*.log | grep -v "$(FLAT_KNOWN_WARNINGS)" | grep -v "^FAIL"); \
	if [ -n "$$unknown" ]; then echo "FAIL  flat_timing  $* unexpected lines in the log:"; echo "$$unknown" | head -20; exit 1; fi; \
	test $$status -eq 0 && grep -q "^PASS  flat_timing" $(FLAT_BUILD)/$*.log

# The four runs are independent, so make -j2 runs two at a time.
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# The partition's parasitics read as the top's must fail on the unannotated
# nets and the names that do not match.
check-flat-timing-bad:
	! $(MAKE) --no-print-directory -f scripts/checks.mk flat-timing-SS-func CHECKS_BUILD=$(CHECKS_BUILD)/bad \
	    FLAT_TOP_SPEF=$(FLAT_FILTER_SPEF) > $(CHECKS_BUILD)/flat_bad.log 2>&1
	grep "FAIL  flat_timing" $(CHECKS_BUILD)/flat_bad.log
	mkdir -p $(CHECKS_BUILD)/bad
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {bad_/' \
	    $(subst MODE,func,$(subst CORNER,SS,$(FLAT_SIGNOFF_SDC))) > $(CHECKS_BUILD)/bad/effective.sdc
	! cmp -s $(subst MODE,func,$(subst CORNER,SS,$(FLAT_SIGNOFF_SDC))) $(CHECKS_BUILD)/bad/effective.sdc
	! $(MAKE) --no-print-directory -f scripts/checks.mk flat-timing-SS-func CHECKS_BUILD=$(CHECKS_BUILD)/bad \
	    FLAT_SIGNOFF_SDC=$(CHECKS_BUILD)/bad/effective.sdc > $(CHECKS_BUILD)/flat_bad_reference.log 2>&1
	grep "FAIL  flat_timing.*two reference registers" $(CHECKS_BUILD)/flat_bad_reference.log

# ----------------------------------------------------------------------------
# The SDC's electrical limits on each routed level
# ----------------------------------------------------------------------------
# Each level alone, at each corner and in each mode: its final netlist, the
# parasitics that sign-off extracted at that corner and its own SDC, which
# holds clock paths to a tighter slew than data (scripts/sdc_limits.tcl). The
# top reads the partition's timing view of the corner. The cells' sequential
# Liberty is flat timing's copy, so that shift mode reaches the clock pins
# behind the clock gates.
LIMITS_BUILD   := $(CHECKS_BUILD)/sdc_limits
LIMITS_LEVELS  := wrf_filter meerkat_wrf
LIMITS_CORNERS := SS TT FF
LIMITS_MODES   := func shift
LIMITS_RUNS    := $(foreach level,$(LIMITS_LEVELS),$(foreach corner,$(LIMITS_CORNERS),$(foreach mode,$(LIMITS_MODES),$(level)-$(corner)-$(mode))))
LIMITS_SPEF    ?= build/signoff/LEVEL/parasitics/CORNER.spef
LIMITS_UNANNOTATED ?= 16
limits_view     = $(CHECK_FILTER_RESULTS)/wrf_filter_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib
limits_results  = $(if $(filter wrf_filter,$(1)),$(CHECK_FILTER_RESULTS),$(CHECK_TOP_RESULTS))
limits_word     = $(word $(2),$(subst -, ,$(1)))

$(addprefix sdc-limits-,$(LIMITS_RUNS)): sdc-limits-%: $(foreach corner,$(LIMITS_CORNERS),$(foreach vt,LVT RVT SLVT,$(call flat_seq,$(vt),$(corner))))
	mkdir -p $(LIMITS_BUILD)
	level=$(call limits_word,$*,1); corner=$(call limits_word,$*,2); mode=$(call limits_word,$*,3); \
	LIMITS_LEVEL=$$level LIMITS_CORNER=$$corner LIMITS_MODE=$$mode \
	LIMITS_LIBS="$(call flat_libs,$(call limits_word,$*,2)) $(if $(filter meerkat_wrf,$(call limits_word,$*,1)),$(call limits_view,$(call limits_word,$*,2)))" \
	LIMITS_NETLIST=$(call limits_results,$(call limits_word,$*,1))/6_final.v \
	LIMITS_SPEF=$(subst CORNER,$$corner,$(subst LEVEL,$$level,$(LIMITS_SPEF))) \
	LIMITS_SDC=constraints/$$level.sdc LIMITS_UNANNOTATED_MAX=$(LIMITS_UNANNOTATED) \
	LIMITS_REPORT=$(LIMITS_BUILD)/$*.rpt $(if $(LIMITS_EXTRA_SDC),LIMITS_EXTRA_SDC=$(LIMITS_EXTRA_SDC)) \
	sta -no_init -no_splash -exit scripts/sdc_limits.tcl > $(LIMITS_BUILD)/$*.log 2>&1; status=$$?; \
	grep "sdc_limits" $(LIMITS_BUILD)/$*.log; \
	unknown=$$(grep -i "warning\|error" $(LIMITS_BUILD)/$*.log | grep -v "$(FLAT_KNOWN_WARNINGS)" | grep -v "^FAIL"); \
	if [ -n "$$unknown" ]; then echo "FAIL  sdc_limits  $* unexpected lines in the log:"; echo "$$unknown" | head -20; exit 1; fi; \
	test $$status -eq 0 && grep -q "^PASS  sdc_limits" $(LIMITS_BUILD)/$*.log

.PHONY: $(addprefix sdc-limits-,$(LIMITS_RUNS)) check-sdc-limits check-sdc-limits-bad
check-sdc-limits: $(addprefix sdc-limits-,$(LIMITS_RUNS))

# The partition at TT in the functional mode with its clock paths held to
# 20 ps (tests/cases/sdc_limits_tight.sdc) must fail on clock pins.
check-sdc-limits-bad:
	! $(MAKE) --no-print-directory -f scripts/checks.mk sdc-limits-wrf_filter-TT-func CHECKS_BUILD=$(CHECKS_BUILD)/bad \
	    LIMITS_EXTRA_SDC=tests/cases/sdc_limits_tight.sdc > $(CHECKS_BUILD)/sdc_limits_bad.log 2>&1
	grep "FAIL  sdc_limits.*on clock paths" $(CHECKS_BUILD)/sdc_limits_bad.log
	grep "sdc_limits.*at most 20.00 (clock path)" $(CHECKS_BUILD)/sdc_limits_bad.log

# ----------------------------------------------------------------------------
# All checks, and each one on its bad input
# ----------------------------------------------------------------------------
checks: check-reset-sim check-scan-sim check-flat-timing check-sdc-limits check-targets check-clock-layers

checks-bad: check-reset-sim-bad check-scan-sim-bad check-flat-timing-bad check-sdc-limits-bad check-targets-bad check-clock-layers-bad release-checks-bad
