# ----------------------------------------------------------------------------
# config.mk  Filter partition settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

WRF_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(WRF_FLOW)/..)
export WRF_FLOW

export DESIGN_NAME     = wrf_filter
export DESIGN_NICKNAME = wrf_filter
export PLATFORM        = asap7

# flow.mk gives the partition's own RTL files.
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export H_LANES            ?= 2
export VERILOG_TOP_PARAMS  = H_LANES $(H_LANES)

export SDC_FILE               = $(PROJECT_ROOT)/constraints/wrf_filter.sdc
export WRF_CONSTRAINTS        = $(PROJECT_ROOT)/constraints
export WRF_DERATE_CORNER      = SS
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

# Constants are carried across the kept module boundaries where coarse
# synthesis sees them. The floorplan hook folds those it misses.
export SYNTH_OPT_HIER          = 1

# wrf_coeff's table reads as a 256 x 64 ROM, which becomes constant logic.
export SYNTH_MEMORY_MAX_BITS   = 16384

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(WRF_FLOW)/outline.mk
export DIE_AREA  = 0 0 $(FILTER_WIDTH) $(FILTER_HEIGHT)
export CORE_AREA = $(FILTER_MARGIN_X) $(FILTER_MARGIN_Y) \
    $(call calc,$(FILTER_WIDTH) - $(FILTER_MARGIN_X)) $(call calc,$(FILTER_HEIGHT) - $(FILTER_MARGIN_Y))

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# Clock nets above the last buffer level
export WRF_CLOCK_LAYERS      = M5-M6
export MIN_CLK_ROUTING_LAYER = $(firstword $(subst -, ,$(WRF_CLOCK_LAYERS)))

export POST_FLOORPLAN_TCL  = $(WRF_FLOW)/wrf_filter/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WRF_FLOW)/wrf_filter/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(WRF_FLOW)/wrf_filter/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(WRF_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(WRF_FLOW)/wrf_filter/pins.tcl
export IO_PLACER_H                    = M4
export IO_PLACER_V                    = M5
export WRF_SCAN_CHAINS                = clk_core {0 1 2 3 4 5}
export WRF_SCAN_EDGE                  = south

# Slew margin of the repairs before global routing. At 25% the final
# database was at 53.5% (runs 15 and 17), at 15% at 53.1% (run 18). The
# global route's repair has a margin of its own (WRF_GRT_SLEW_MARGIN).
export SLEW_MARGIN                    = 10

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Routed wires came out longer than the global router's estimate, mostly
# on scan links, and sign-off read setup 11 ps and hold 6 ps worse than the
# flow (run 08). The repairs before detailed routing keep those margins.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 12

export WRF_CTS_REPAIR_DESIGN = 0

# Hold repair may use the kit's delay cells (flow/cts_repair.tcl). With
# BUFx2 alone the tree stage's hold repair added 1,729 buffers (126 um2, run
# 18); with the delay cells 970 HB4xp67 and 33 BUFx2 (run 19). On one
# placement the global route's database was then 34 um2 smaller.
export WRF_HOLD_CELLS        ?= */HB*xp67_ASAP7_75t_R

# The SDC is read again after the tree, when the flow has unset SDC_FILE.
# The window buffers stay on the tree (WRF_CTS_DETACH empty), because the
# tree builder clocks them within 5 ps of the registers' mean.
export WRF_SDC_FILE           = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export WRF_CTS_DETACH        ?=
export WRF_CLOCK_PORT_BUFFER  = clk_core

# The tree builder's dummy loads, which level the leaf buffers' loads, were
# 506 cells and 38 um2 of the final database (run 15).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL            = $(WRF_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(WRF_FLOW)/cts_repair.tcl

# The SDC holds every clock pin to 60 ps at every corner, the tree buffers'
# inputs among them. The tree builder's upper nets each drive up to 15 leaf
# buffers from the tap where their buffer stands, and their routed wires
# read slower than the tree's estimate. Each clock net whose slowest load
# reads over WRF_CLOCK_SPLIT_SLEW ps on that estimate at SS is split into two
# clusters with a driver each (flow/clock_split.tcl), in one round.
export WRF_CLOCK_SPLIT_SLEW   = 38
export WRF_CLOCK_SPLIT_ROUNDS = 1
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(WRF_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(WRF_FLOW)/wrf_filter/grt_post.tcl

# The global route's repair keeps a 15% slew margin. At 10% three scan
# enable pins of the row buffer came out at 90.1 ps in sign-off's routed
# extraction (run 19), which the ECO's swaps do not reach.
export WRF_GRT_SLEW_MARGIN   = 15

# Clock nets that the global route leaves slow are split on its routes
# (flow/wrf_filter/grt_post.tcl), with the tree stage's split. The global
# route's estimate read 8% above the routed extraction on the slowest clock
# nets of run 27's rebuild, so its limit stands below the SDC's 60 ps.
export WRF_CLOCK_SPLIT_GRT_SLEW = 52

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# ECO on the routed database (flow/eco.tcl). The ECO times the functional
# mode with the flow's extraction, which put the row inputs' setup slack
# 10.4 ps above the sign-off's (run 13: 0.9 ps against -9.5 ps), so its setup
# target is 15 ps. The slew target is the 90 ps limit less 8%.
export WRF_ECO_SETUP_TARGET = 15
export WRF_ECO_SLEW_LIMIT   = 90
export WRF_ECO_SLEW_MARGIN  = 8
export WRF_ECO_HOLD_TARGET  = 5

# Slew repair on the routed database before the swaps (flow/eco_repair.tcl),
# on the extracted parasitics, for every pin over the 90 ps limit less
# WRF_ECO_REPAIR_SLEW_MARGIN %, then a detailed route from the kept guides.
# The global route's estimate reads some detoured nets faster than their
# detailed routes, and the swaps cannot speed up a driver that is already
# at SLVT.
export WRF_ECO_REPAIR             = slew
export WRF_ECO_REPAIR_SLEW_MARGIN = 10
