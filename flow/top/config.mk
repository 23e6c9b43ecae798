# etdfe_top, with the two hardened etdfe_chain partitions

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
CHAIN_VIEWS = $(abspath $(FLOW_DIR)/../build/flow/chain/views)

export PLATFORM = asap7
export DESIGN_NAME = etdfe_top
export DESIGN_NICKNAME = etdfe_top

# Sources; the partition is a black box here, read for its ports only
include $(FLOW_DIR)/sources.mk

export SYNTH_BLACKBOXES = etdfe_chain
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/top/synth_canonicalize.tcl
export SDC_FILE = $(FLOW_DIR)/constraints/etdfe_top.sdc
export LEVEL_SDC = $(SDC_FILE)

# Partition views, written from the placed block one corner at a time. The
# SRAMs' Liberty lets synthesis resolve the partition's own instances.
export ADDITIONAL_LEFS = $(CHAIN_VIEWS)/etdfe_chain.lef
export ADDITIONAL_LIBS = $(foreach m,fakeram7_256x34 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_GDS = $(CHAIN_VIEWS)/etdfe_chain.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners, SS for synthesis and slow and fast after it
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHAIN_VIEWS)/etdfe_chain_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHAIN_VIEWS)/etdfe_chain_fast.lib
# The typical corner serves only the hand-off views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CHAIN_VIEWS)/etdfe_chain_typical.lib
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The solver's schedule is a 256 x 28 ROM (7,168 bits), which maps to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# Sized from the first synthesis at 53%, where two partitions of 6,215 um2 of
# cells, 9,429 um2 of the top's own cells and 7,874 um2 of SRAMs need a
# 56,100 um2 core. The 2:1 die of 338.04 x 169.02 has a 335.88 x 166.86 core
# (53.0%). The partitions leave a 46 um spine and a 40 um east column, 46%
# full.
export DIE_AREA = 0 0 338.04 169.02
export CORE_AREA = 1.08 1.08 336.96 167.94
export UTILIZATION_TARGET = 53
export PARTITION_WIDTH = 295.92
export PARTITION_HEIGHT = 60.216
export FOOTPRINT_TCL = $(FLOW_DIR)/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/macro_placement.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Scan, flops replaced after the floorplan and stitched after global
# placement. Bits 15:0 of the ports pass through the partitions. The
# divider flop and the synchronizers' first stages stay out of the chains.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 16
export SCAN_FIRST = 16
export SCAN_STRIP = 5
export SCAN_EXCLUDE = u_divider/divided* u_reset/*/first_stage*
export SCAN_ADJACENT = u_reset/u_core_sync/second_stage* u_reset/u_core_sync/third_stage* \
  u_reset/u_axi_sync/second_stage* u_reset/u_axi_sync/third_stage*

# Placement
export PLACE_DENSITY = 0.55
# test_mode selects the AXI clock ahead of its reference pin, where the stock
# reports' report_checks -from never ends
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 10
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

# Clock tree as in the partition: SLVT buffers, leaves of 40 sinks within
# 30 um, clock gates clustered alike and as strong as a tree buffer, then
# wide nets split and the scan chains put in clock leaf order
# (flow/scripts/post_cts.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -buf_list {$(CTS_BUF_LIST)}
export CLOCK_LEAF_SPAN = 45
# A branch that drives more leaves than this is split at its median, such as
# the one up the east column (run clock-2)
export CLOCK_BRANCH_FANOUT = 8
export CLOCK_GATE_FANOUT = 8
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_PINS =
# Trunk from the port to the partitions' clock pins, built after the tree
export TRUNK_CLOCK_PINS = u_chain0/core_clk u_chain1/core_clk
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/top/clock_trunk.tcl
# Two SLVT BUFx16f reach the pins at 129 ps against 210 ps for five BUFx12
# (run clock-1, placement estimate)
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_SPACING = 95
# Delay ahead of the top's own tree, to meet the partitions' registers
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/top/clock_balance.tcl
export PARTITION_LIBERTY = $(CHAIN_VIEWS)/etdfe_chain_slow.lib
export BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export BALANCE_BUFFER_LIMIT = 24
export DIVIDER_FLOP = u_divider/divided*
export DIVIDER_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top/final_rc.tcl

# Global routing
# M2 and M3 take less of the long wires (flow/top/grt_layers.tcl): with the
# stock setting they carried 275 and 299 thousand of 895 thousand units of
# demand in the spine, and 209 and 266 thousand with it, while M4 to M7 took
# the rest (run layout-3, global route of a trial on the partition's
# clock-tree views). The router goes on with an overflow that remains after
# 50 extra iterations, which the detailed router then clears.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/grt_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 \
  -allow_congestion -verbose

# Repair after routing (flow/scripts/eco.tcl)
# Each round loads one corner. With both loaded, OpenSTA gives axi_clk the
# slow corner's latency at the fast one too, which is why the flow's
# constraints cut hold at the AXI ports and from core_clk into axi_clk;
# flow/top/eco_sdc.tcl lifts those cuts in a session of one corner.
export ECO_ROUNDS = {slow {design setup hold}} {fast hold}
export ECO_SDC_TCL = $(FLOW_DIR)/top/eco_sdc.tcl
