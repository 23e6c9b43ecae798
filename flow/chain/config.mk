# etdfe_chain partition

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = etdfe_chain
export DESIGN_NICKNAME = etdfe_chain

# Sources
include $(FLOW_DIR)/sources.mk

export SDC_FILE = $(FLOW_DIR)/constraints/etdfe_chain.sdc
export LEVEL_SDC = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram7_256x34 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners, SS for synthesis and slow and fast after it, with the SRAMs'
# typical view in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the block's views for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The top sets the width (its core less a 40 um east column). The height
# leaves a strip above the 42 um SRAM row for the logic and the east-west
# wires into the row's pin channels: at 53.928 um that strip was 8 um and
# global routing overflowed along the row's west end (run route-1). At
# 295.92 x 60.216 the strip is 15 um and the core, 1.08 um in from each edge,
# holds the 6,215 um2 of cells and 3,937 um2 of SRAMs of synthesis at 60%,
# 62% with the scan flops. A height of 0.024 mod 0.048 keeps the east M4 pins
# on track when the top mirrors the block.
export DIE_AREA = 0 0 295.92 60.216
export CORE_AREA = 1.08 1.08 294.84 59.13
export UTILIZATION_TARGET = 62
export FOOTPRINT_TCL = $(FLOW_DIR)/chain/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/chain/macro_placement.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# Each pair's 5 um pin channel keeps 3 um of rows inside its halos, room for
# about five hold buffers on every SRAM input
export SRAM_CHANNEL = 5.0
export PDN_TCL = $(FLOW_DIR)/chain/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Scan, flops replaced after the floorplan and stitched after global
# placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 8
export SCAN_FIRST = 0
export SCAN_STRIP = 5
export SCAN_EXCLUDE =
export SCAN_ADJACENT =

# Placement
export PLACE_DENSITY = 0.65
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone, and
# at 8 ps the first pass still missed by 14.8 ps at FF with extracted
# parasitics (run signoff-1)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Slew and load repaired to 80% of the limits: with the global router's
# parasitics the first pass met them, and 177 pins were over at sign-off
# (run signoff-1)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export UNBUFFERED_PORTS = core_clk

# Clock tree of SLVT buffers, with the port budgets set again once it is
# built. The stock leaf clusters of 15 sinks gave five H-tree levels, so
# leaves take 40 sinks within 30 um, and the clock gates are clustered alike
# (run clock-1). CTS_ARGS replaces the separate settings.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
# Clock gates as strong as a tree buffer, each driving the first level of its
# own tree in place of the builder's root beside it (run clock-2)
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -buf_list {$(CTS_BUF_LIST)}
# Leaves wider than this are split in two after the tree is built, and each
# pair of facing SRAM clock pins gets a buffer of its own at the pins.
# Branches split only where their loads leave a gap, because split at their
# median as well they took the latest registers from 215.5 to 227.2 ps (run
# clock-2).
export CLOCK_LEAF_SPAN = 45
export CLOCK_BRANCH_FANOUT = 100
export CLOCK_GATE_FANOUT = 8
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_PINS = clk rclk wclk
export TRUNK_CLOCK_PINS =
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Global routing
# The SRAM row's pin channels keep 1 track of overflow in four cells after 30
# extra iterations (run layout-3), which the detailed router clears, so the
# global router goes on with it and reports it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 \
  -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/chain/grt_layers.tcl

# Repair after routing
# The last setup misses after the repair are observation inputs behind
# their hold buffers (run signoff-6), so buffers on paths that miss are
# made SLVT in place, timed in the functional mode as sign-off times it
export ECO_SWAP_MODE = func
export ECO_SWAP_SETUP_MARGIN = 5
export ECO_SWAP_HOLD_MARGIN = 10
