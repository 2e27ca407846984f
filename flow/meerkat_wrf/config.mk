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

# The stock reports of each stage take minutes at this size; flow.mk's own
# timing target reports the stages that are judged.
export SKIP_REPORT_METRICS = 1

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
# A session of one corner (CORNER on make's command line: the ECO, its hold
# check, the views) reads the partition's view of that corner. The platform
# adds ADDITIONAL_LIBS to that corner's libraries; with the slow view named
# here for every corner, the hold check of run 15's ECO and the top's fast
# view read the partition's slow timing.
FILTER_VIEW_CORNER = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_RAM).lib \
    $(FILTER_VIEWS)/wrf_filter_$(FILTER_VIEW_CORNER).lib
# The partition's layout goes into the top's GDS; the banks' kit views have
# no layout (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS  = $(FILTER_VIEWS)/6_final.gds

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

# Clock nets above the last buffer level
export WRF_CLOCK_LAYERS      = M6-M7
export MIN_CLK_ROUTING_LAYER = $(firstword $(subst -, ,$(WRF_CLOCK_LAYERS)))

export POST_FLOORPLAN_TCL  = $(WRF_FLOW)/meerkat_wrf/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WRF_FLOW)/meerkat_wrf/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(WRF_FLOW)/meerkat_wrf/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60

# With the default 512 x 512 bins, nearly all of them covered by the fixed
# partitions and banks, the placement without pins diverged (GPL-0305, run 09).
export GLOBAL_PLACEMENT_ARGS         = -bin_grid_count 256
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WRF_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(WRF_FLOW)/meerkat_wrf/pins.tcl
export POST_IO_PLACEMENT_TCL         = $(WRF_FLOW)/meerkat_wrf/pins_post.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M7
export WRF_PIN_STRAP_CLEARANCE       = 0.3
export WRF_SCAN_CHAINS               = clk_core {24 25 26 27 28 29} clk_lite {30} clk_fabric {31}
export WRF_SCAN_EDGE                 = west

# The test_mode port is held by the flow's case analysis, which keeps the
# stage's repair off its net to the four partitions; it is freed for that
# repair alone (meerkat_wrf/resize_pre.tcl, resize_post.tcl).
export PRE_RESIZE_TCL        = $(WRF_FLOW)/meerkat_wrf/resize_pre.tcl
export POST_RESIZE_TCL       = $(WRF_FLOW)/meerkat_wrf/resize_post.tcl
export WRF_REPAIR_HELD_PORTS = test_mode

# scan_en's buffers are built again as a tree before the stage's repair
# (meerkat_wrf/scan_en_tree.tcl, called from resize_pre.tcl): at each level
# its fanout, the half perimeter in um of its groups and its buffer.
export WRF_SCAN_EN_PORT = scan_en
export WRF_SCAN_EN_TREE = {24 30 BUFx6f_ASAP7_75t_L} {8 80 BUFx12f_ASAP7_75t_L} {8 200 BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Repair after the tree works on the worst tenth of the failing endpoints.
# With all of them it ran 670 passes in 25 minutes at -146 ps without gain,
# held by clock gate enables whose branches the tree leaves early.
export TNS_END_PERCENT    = 10
export WRF_REPAIR_MAX_PASSES = 200

# The SDC is read again after the tree, when the flow has unset SDC_FILE.
# The banks' and partitions' clock pins are taken off the tree before it is
# built. Each bank joins the leaf net of its nearest register, and the hold
# repair covers its input hold time (review finding R3). Hung one level
# higher (WRF_CTS_ADVANCE = 1), four banks loaded one trunk net whose leaves
# then came 310 ps late at FF (run 12). Each partition gets a feed buffer from the
# clock's input path at the arrival that puts its registers level with the
# top's, and the clock gates are moved up their branches
# (meerkat_wrf/cts_balance.tcl).
export WRF_SDC_FILE           = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export WRF_CTS_DETACH        ?= $(BANK_RAM) wrf_filter
export WRF_FILTER_VIEWS       = $(FILTER_VIEWS)
export WRF_CTS_ADVANCE       ?= 0
export WRF_CTS_BUFFERED       = $(BANK_RAM)
# A buffer of its own for each bank clock pin (meerkat_wrf/cts.tcl). Run 15's
# routed top was built without it; on a copy of its placed database the
# tree stage with it took the worst hold slack at FF in the functional mode
# from -133.7 ps (bank u_bank7's address pins) to -76.1 ps (scan inputs in
# the tag unit), and left setup at -54.5 ps.
export WRF_CTS_BANK_BUFFER   ?= BUFx12_ASAP7_75t_L
# The bank's buffer is driven from WRF_CTS_BANK_LEVELS buffer levels above
# its nearest register's leaf, through a feed buffer for each group of at
# most WRF_CTS_BANK_FEED banks, and it drives the bank's pin through a
# buffer of its own (meerkat_wrf/cts.tcl). With its 25 fF clock pin the
# bank's buffer was as slow as a leaf, so one level left the banks' 50 ps
# input hold about 35 ps short at FF; with three levels and no feed, the
# eight banks' buffers on one net took 291 ps of slew at SS in run 21.
#
# The bank's output gates hang on the bank's own buffer
# (WRF_CTS_BANK_GATES, meerkat_wrf/cts.tcl) through buffers of their own,
# each at the middle of a cluster of at most WRF_BANK_GATE_CLUSTER gates
# within WRF_BANK_GATE_SPAN um, so that the output registers follow the
# bank by the gate's delay. Hung on the bank's own net, the gates were
# reached over 50 to 90 um of signal layers at 280 to 359 ps of slew at SS
# (run 21). A buffer of the gates' own beside the bank's, on the same net,
# clocked them later still (778 ps against 748 for bank 7) and left setup
# at -119.1 ps and hold at -78.7 ps (trial t20c). With the bank's buffer
# two levels up, the rotation stage's worst setup was 40 ps below the gates
# on their own tree, and three levels took most of it back: at the global
# route setup -118.8 ps and hold -12.7 ps, against -152.2 and -27.3 with two
# (run 19); the feed buffer adds a level, so the bank's buffer hangs one
# level higher again. Otherwise the output
# registers are balanced to follow the bank by WRF_BANK_REGISTER_LAG ps
# (meerkat_wrf/cts_balance.tcl).
export WRF_CTS_BANK_LEVELS   ?= 4
export WRF_CTS_BANK_FEED     ?= 4
export WRF_BANK_REGISTER_LAG ?= 10
export WRF_CTS_BANK_GATES    ?= 1
export WRF_BANK_GATE_CLUSTER ?= 6
export WRF_BANK_GATE_SPAN    ?= 30

# The gather's rotation stage, and the header register that only it reads,
# are clocked with the banks' output registers, from which it captures, less
# WRF_ROTATION_LEAD ps, through a chain of buffers on each of their leaf nets
# (meerkat_wrf/cts_balance.tcl). Its paths onward had 477 ps of setup slack
# at the global route, where the paths into it missed by 118.8 ps (trial
# t19h, run 19). With the stage alone 20 ps ahead of the registers' mean the
# global route read -84.0 ps, on a path where the hold repair had put a
# delay cell (115 ps) at the stage's data pin for the header register's path
# (trial t20a).
export WRF_ROTATION_REGS     ?= u_gather/rrow_data* u_gather/act_header*
export WRF_ROTATION_SOURCES  ?= u_gather/g_bank_out*out_q*
export WRF_ROTATION_LEAD     ?= 0
export WRF_ROTATION_CELL     ?= BUFx12_ASAP7_75t_L
# The hold repair after the tree may use the kit's delay cells, which the
# platform keeps from use (flow/cts_repair.tcl frees them for that call
# alone). RVT, the slowest flavour, gives the most delay for the area.
export WRF_HOLD_CELLS        ?= */HB*xp67_ASAP7_75t_R
export WRF_HOLD_ROUNDS       ?= 4
export PRE_CTS_TCL            = $(WRF_FLOW)/cts_setup.tcl
export WRF_CTS_GATES          = $(WRF_FLOW)/meerkat_wrf/cts_gates.tcl
export WRF_GATE_REGISTERS     = 16
export WRF_GATE_SPAN          = 30
export WRF_DPL_MAX_DISPLACEMENT = 2000 400
export POST_CTS_TCL           = $(WRF_FLOW)/meerkat_wrf/cts.tcl

# The tree is built below a trunk of buffers from clk_core's port
# (meerkat_wrf/cts_trunk.tcl), for the clock ports' nets alone, so that
# clock gates drive their registers directly. Leaf clusters of at most 20
# registers within 30 um keep a BUFx12 leaf under 60 ps at TT. The tree
# builder gives the clock gates a tree of their own, whose leaves drove 20
# gates and 67 fF at a 91 ps slew at SS, so that tree's clusters hold 8
# gates within 25 um. The tree builder
# adds no wire buffers (no -repair_clock_nets) and no dummy loads, which
# were 2,826 cells in run 17.
export WRF_CTS_TRUNK    = $(WRF_FLOW)/meerkat_wrf/cts_trunk.tcl
export WRF_CLOCK_PORTS  = clk_core clk_lite clk_fabric
export WRF_TRUNK_PORTS  = clk_core clk_lite clk_fabric
export WRF_BRANCH_PORT  = clk_core
export WRF_TRUNK_CELL   = BUFx24_ASAP7_75t_L
export WRF_TRUNK_PITCH  = 100
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
    -distance_between_buffers 60 -dont_use_dummy_load -obstruction_aware -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf nets wider than this (half-perimeter of their pins, um) are split
# after the tree (meerkat_wrf/cts.tcl).
export WRF_CTS_LEAF_SPAN ?= 45

# Tree buffers whose loads are all buffers move to the middle of their
# loads where that lies more than this many um away (meerkat_wrf/cts.tcl).
# On run 22's placement (trial t26) 159 register clock pins came more than
# 25 ps from the tree's estimate at the global route, against 1,803 in run
# 22, the worst 38.5 ps against 72.6 ps.
export WRF_CTS_CENTRE_MIN ?= 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(WRF_FLOW)/meerkat_wrf/grt_pre.tcl

# The global router's own layer adjustments and its spare top layer
# (meerkat_wrf/grt_pre.tcl, where the reasons and trials are given). The
# spare layer is left off: with M8 as the spare, on run 22's tree and the
# adjustments below (trial t27), the global route read overflow 465, setup
# -114.2 ps and hold -33.1 ps, against 387, -71.4 ps and +5.3 ps with the
# adjustments alone (trial t25).
export WRF_GRT_LAYER_ADJUSTMENTS ?= M2 0.4 M5 0.2 M6 0.1 M7 0.1
export WRF_GRT_SPARE_LAYER       ?=

# Gcells under a pair of supply straps on M6 or M7, whose gap of 0.096 or
# 0.128 um holds no wire, get no capacity (meerkat_wrf/strap_gaps.tcl). On
# run 28's routed netlist, global routed again (trial t29a), the clock
# trunks had 54 segments on M7 and 109 on M6 in such gcells; with the gaps
# closed, none, and the route kept no overflow.
export WRF_GRT_STRAP_GAP_LAYERS ?= M6 M7
export WRF_GRT_STRAP_GAP_MAX    ?= 0.2
export POST_GLOBAL_ROUTE_TCL = $(WRF_FLOW)/meerkat_wrf/grt_post.tcl

# Clock nets above the last buffer level are held to the clock layers. Held
# so in run 14, when every gate had a tree of its own, they overflowed global
# routing by over 420,000 tracks; with the gates driving their registers
# directly, the overflow stayed at 1,278 tracks (run 18), as on M2 to M7.
export WRF_CLOCK_ROUTE_LAYERS ?= $(WRF_CLOCK_LAYERS)
export WRF_CLOCK_NDR          = 0

# A residue of overflow is left to the detailed router rather than stopping
# the flow; the global router's report gives the figure for the run record.
# On a trial of run 15 the overflow was 3,001 tracks after 10 extra
# iterations, 2,089 after 15, 2,214 after 20 and 1,713 after 25, at about two
# minutes an iteration, and on run 15's own tree 1,476 after 10, so the
# stage stops after 10. The tree's non-default rules are taken off first
# (WRF_CLOCK_NDR, flow/route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export WRF_GRT_ALLOW_CONGESTION = 1

# ASAP7 has no antenna rules and no diode cell, so antenna repair changes
# nothing, but with overflow left it dropped the global routes and the
# stage's last parasitics estimate stopped with EST-0005 (run 15).
export SKIP_ANTENNA_REPAIR = 1

# No repair after global routing. From the tree stage's estimate to the
# routed database, run 15's worst setup slack went from -54.5 ps to -169.6
# ps with no repair between them, but on run 16's tree the stage's repair
# took 62 minutes for repair_design (3,302 buffers in 1,717 nets) and its
# repair_timing, with no pass limit, had taken the global-route estimate from
# -522 ps to -168 ps in 26 minutes and 1,560 passes when it was stopped.
export SKIP_INCREMENTAL_REPAIR ?= 1

# Slew, setup and hold repair on the global routes at the start of the
# detailed-route stage (meerkat_wrf/grt_repair.tcl). Trial t20b's global
# route had 1,803 pins over their slew limit, output ports and clock-gate
# enables among them; on its database the slew and setup repairs took
# setup from -68.5 ps to -28.6 ps, TNS from -3.5 ns to -68 ps and the pins
# over their limit to 513 (trial t20e).
export PRE_DETAIL_ROUTE_TCL  = $(WRF_FLOW)/meerkat_wrf/grt_repair.tcl
export WRF_GRT_SLEW_MARGIN   ?= 10

# Before those repairs, on the global routes at SS (meerkat_wrf/grt_repair.tcl),
# each clock net whose slowest load reads over WRF_CLOCK_SPLIT_GRT_SLEW ps
# is split (flow/clock_split.tcl), in up to WRF_CLOCK_SPLIT_GRT_ROUNDS
# rounds, and each register on a port path more than
# WRF_PORT_BALANCE_TARGET ps from its clock's mean arrival is brought toward
# it (meerkat_wrf/port_balance.tcl), an early one behind a buffer of
# WRF_PORT_BALANCE_CELL, in up to WRF_PORT_BALANCE_ROUNDS rounds; a later
# round moves such a buffer a size up or down WRF_PORT_BALANCE_SIZES. The
# target leaves 15 ps of the 45.45 ps port skew limit of clk_core for the
# detailed route and the ECO. The sizes start at BUFx3, since a BUFx2 behind
# a gate of 15 registers would approach the 60 ps clock-path slew limit.
export WRF_CLOCK_SPLIT_GRT_SLEW ?= 52
export WRF_CLOCK_SPLIT_GRT_ROUNDS ?= 3

# After the split, a clock buffer more than WRF_GRT_REPEATER_REACH um from
# the buffer that drives it gets repeaters of WRF_TRUNK_CELL, one per
# WRF_TRUNK_PITCH (meerkat_wrf/grt_repeaters.tcl, called from
# grt_repair.tcl, where trial t29c is given).
export WRF_GRT_REPEATER_REACH ?= 100
export WRF_PORT_BALANCE_TARGET  ?= 30
export WRF_PORT_BALANCE_CLOCKS  ?= clk_core clk_lite clk_fabric
export WRF_PORT_BALANCE_CELL    ?= BUFx4_ASAP7_75t_L
export WRF_PORT_BALANCE_SIZES   ?= BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export WRF_PORT_BALANCE_ROUNDS  ?= 6

export PRE_FINAL_REPORT_TCL = $(WRF_FLOW)/meerkat_wrf/final_report.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# ECO on the routed database (flow/eco.tcl), with the partition's slew target
export WRF_ECO_SETUP_TARGET = 10
export WRF_ECO_SLEW_LIMIT   = 90
export WRF_ECO_SLEW_MARGIN  = 8
export WRF_ECO_HOLD_TARGET  = 5
# Swaps on the worst hold path to an endpoint that they lowered are taken
# back, up to four rounds (flow/eco_hold.tcl). On run 16's routed top, with
# the clock cells kept out of the swaps, one round took back 46 of 4,937
# swaps and left the worst setup slack at -183.0 ps (from -363.0 ps).
export WRF_ECO_HOLD_REVERT  = 4

# Repair on the routed database before the swaps (flow/eco_repair.tcl):
# repair_design for the pins over their slew limit less
# WRF_ECO_REPAIR_SLEW_MARGIN %, and hold repair with the kit's delay cells
# to WRF_ECO_REPAIR_HOLD_MARGIN ps, on the extracted parasitics, then a
# detailed route from the kept guides. The repair on the global routes
# leaves both to the global route's parasitics: run 21's routed top had 795
# pins over their slew limit and hold at -19.6 ps in the flow's own
# extraction, and -18.4 ps at FF in its sign-off. On that database the
# stage's repairs left 275 pins over and put in 69 hold buffers for 130
# endpoints (trial t21c).
#
# The slew repair is left out. Its buffers did not survive the reroute: on
# run 22's routed top, 822 pins over 82.8 ps before it and 859 after the
# reroute (run 22), 802 with the clock nets' wires kept (trial t24), while
# setup went from -60.3 ps to -126.0 and -132.0 ps; on trial t24's worst
# path to u_gather/rrow_data[58] the repair's BUFx2 repeaters drove 13.5
# and 25.6 fF with 78 and 112 ps of slew once routed. The setup repair
# (sizing and threshold swaps, trial t24) stays with the hold repair.
#
# The hold repair works to 8 ps. At 20 ps (run 29), meant to outlast the
# detailed route of every signal net after it, the repair found 8,081
# endpoints under the margin on run 29's routed top and put in 7,652 hold
# cells (+0.9% area); legalising them moved 15,715 instances, and
# after the reroute the ECO's own timing read setup -3,368 ps at SS on
# u_gather's rotation registers (rrow_data), -3,246 ps after its swaps.
export WRF_ECO_REPAIR             ?= setup hold
export WRF_ECO_REPAIR_SLEW_MARGIN ?= 10
export WRF_ECO_REPAIR_HOLD_MARGIN ?= 8
