export DESIGN_NAME = pdcch_slice
export DESIGN_NICKNAME = pdcch_slice
export PLATFORM = asap7

# INPUTS
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdcch_slice_func.sdc
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FLOW_SCAN_ENABLE_FREE = 1

# LIBRARIES
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_global_place.tcl
# Each data input drives one buffer of this cell at its pin.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export SCAN_CHAINS = clk 8 0
export SCAN_EXCLUDE = sync

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Memories are clocked this far (ps) ahead of the registers' mean arrival, through a buffer each.
export CTS_MEMORY_MASTERS = fakeram_256x64 fakeregfile_64x64
export CTS_MEMORY_LEAD = 50
export CTS_MEMORY_BUFFER = BUFx12f_ASAP7_75t_L
# Port registers are reported against this window (ps) around the mean arrival.
export CTS_PORT_WINDOW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CONSTRAINTS_AFTER_CTS = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# ROUTING
export SKIP_REPORT_METRICS = 1
