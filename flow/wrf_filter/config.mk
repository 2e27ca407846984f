# ----------------------------------------------------------------------------
# config.mk  Filter partition settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = wrf_filter
export DESIGN_NICKNAME = wrf_filter
export PLATFORM        = asap7

# RTL sources are set by flow.mk, so that scratch trees can stand in.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v $(PROJECT_ROOT)/rtl/*.sv))
export H_LANES       ?= 2
export VERILOG_TOP_PARAMS = H_LANES $(H_LANES)

export SDC_FILE        = $(PROJECT_ROOT)/constraints/wrf_filter.sdc
export WRF_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export WRF_DERATE_CORNER = SS
export ABC_CLOCK_PERIOD_IN_PS = 909

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
WINDOW_RAM = fakeram7_64x256

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(WINDOW_RAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(WINDOW_RAM).lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DONT_USE_CELLS is given on make's command line by flow.mk, because the
# platform overwrites it. It adds DFFHQx4, which has no scan twin.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the measured cell area at 53% final utilization, see the plan.
export DIE_AREA  = 0 0 191.16 76.14
export CORE_AREA = 0.54 1.08 190.62 75.06

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/wrf_filter/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/wrf_filter/macros.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/wrf_filter/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/wrf_filter/pins.tcl
export IO_PLACER_H                    = M4
export IO_PLACER_V                    = M5
export SCAN_CHAINS                    = 6

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
