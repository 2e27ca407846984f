# ----------------------------------------------------------------------------
# config.mk  Top-level settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

WRF_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(WRF_FLOW)/..)
export WRF_FLOW

export DESIGN_NAME     = meerkat_wrf
export DESIGN_NICKNAME = meerkat_wrf
export PLATFORM        = asap7

# flow.mk gives the top's own RTL, without the partition's modules.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

export SDC_FILE          = $(PROJECT_ROOT)/constraints/meerkat_wrf.sdc
export WRF_CONSTRAINTS   = $(PROJECT_ROOT)/constraints
export WRF_DERATE_CORNER = SS
export ABC_CLOCK_PERIOD_IN_PS = 909

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The partition is read as the abstract of its placed database, one Liberty
# view for each corner.
BANK_RAM      = fakeram_256x128
FILTER_VIEWS ?= $(PROJECT_ROOT)/build/flow/wrf_filter/results

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_RAM).lef $(FILTER_VIEWS)/wrf_filter.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_RAM).lib $(FILTER_VIEWS)/wrf_filter_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_RAM).lib \
    $(FILTER_VIEWS)/wrf_filter_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_RAM).lib \
    $(FILTER_VIEWS)/wrf_filter_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(WRF_FLOW)/outline.mk
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) \
    $(call calc,$(DIE_WIDTH) - $(EDGE_MARGIN)) $(call calc,$(DIE_HEIGHT) - $(EDGE_MARGIN))

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL  = $(WRF_FLOW)/meerkat_wrf/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WRF_FLOW)/meerkat_wrf/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(WRF_FLOW)/meerkat_wrf/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WRF_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(WRF_FLOW)/meerkat_wrf/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M7
export WRF_SCAN_CHAINS               = clk_core {24 25 26 27 28 29} clk_lite {30} clk_fabric {31}
export WRF_SCAN_EDGE                 = west

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
