export DESIGN_NAME = pdcch_top
export DESIGN_NICKNAME = pdcch_top
export PLATFORM = asap7

# INPUTS
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdcch_top_func.sdc
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FLOW_SCAN_ENABLE_FREE = 1
# Input hold is judged this early (ps) in the flow, which repairs both corners in one session. At 30 ps its hold
# buffers took the beam command's inputs, 130 um of wire from their pins, 53 ps past setup at SS.
export FLOW_PORT_HOLD_GUARD = 12
export FLOW_RE_HOLD_GUARD = 30

# LIBRARIES
# The slices come in as hardened blocks, with an abstract and one timing view a corner.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/pdcch_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/pdcch_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/pdcch_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/pdcch_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_SIGNAL_LAYER = M6
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_clock_layers.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export SCAN_CHAINS = clk 3 32 pclk 1 35
# Each slice chain (1,568 or 1,569 flops) is carried on through spine flops near its slice, so that it comes out as
# long as the spine's own clk chains.
export SCAN_BLOCK_CHAIN_FLOPS = 1569
export SCAN_EXCLUDE = sync
export SCAN_ORDER = clock_group
# The loops' reports and accumulators fill the south of the centre fence on both sides of the trunk. On two taps,
# their paths kept only the clock's common path down to the crossing, and missed setup at SS by up to 9.6 ps with
# 12.7 ps of reconvergence credit, against 47.7 ps on one tap. Their ungated flops go on one tap.
export SCAN_UNIT_QUADRANTS = u_spine[.]u_loops[.](report_|g_accumulate)

# CLOCK TREE
# The H-tree is built by script: trunk, crossing and legs on M6 and M7 at double width and spacing, and a tap beside
# each slice's clock pin. The spine's ungated registers hang on delay chains at the taps, this late (ps at SS, before
# the leaf trees). After the tree, every group of spine registers that comes early of the slices' mean insertion
# (ps at SS) gets delay cells at its root.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export MIN_CLK_ROUTING_LAYER = M6
export TOP_CLOCK_LAYERS = M6-M7
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# Legs 1 um inside the spine's edges stay clear of the M7 straps (10.8 um pitch); at 2 um the west leg lay on one.
export TOP_CLOCK_LEG_OFFSET = 1.0
export TOP_CLOCK_TAP_STAGES = 1
export TOP_CLOCK_CHAIN_DELAY = 60
export TOP_CLOCK_SLICE_INSERTION = 220
export TOP_CLOCK_TRIM_TOLERANCE = 8
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trim.tcl
export CONSTRAINTS_AFTER_CTS = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The H-tree's nets keep their layers and matched lengths through both routers.
export PRE_GLOBAL_ROUTE_TCL = $(TOOL_HOOKS)/top_clock_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_clock_retrim.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOOL_HOOKS)/top_clock_route.tcl
# The repair after global routing buffered 14,832 nets into and beside the slices against crosstalk and then
# overflowed the spine's edges (GRT-0232), so the top's global route keeps the placed and clocked netlist.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
