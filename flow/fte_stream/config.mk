# Stream partition settings

export DESIGN_NAME = fte_stream
export DESIGN_NICKNAME = fte_stream
export PLATFORM = asap7

# Sources and constraints
FLOW_DESIGN_JSON = designs/fte_stream.json
export VERILOG_FILES ?= $(shell python3 flow/lib/design_files.py $(FLOW_DESIGN_JSON))
# SDC_FILE is given by flow/flow.mk
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export ASAP7_USE_VT ?= LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export PRE_FLOORPLAN_TCL = flow/fte_stream/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_swap.tcl
export IO_CONSTRAINTS = flow/fte_stream/pins.tcl
export MACRO_PLACEMENT_TCL = flow/fte_stream/macros.tcl
export POST_MACRO_PLACE_TCL = flow/fte_stream/blockages.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/fte_stream/pdn.tcl

# Pins and routing layers
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement: setup repair after resizing, and the supply pins of added cells joined after each step
export POST_GLOBAL_PLACE_TCL = flow/lib/post_global_place.tcl
export POST_RESIZE_TCL = flow/lib/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export PLACE_DENSITY ?= 0.62
export TNS_END_PERCENT = 100

# Timing corners: every OpenROAD step times SS and FF together, with the SRAMs' typical view
# in both, so that hold is repaired at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Routed hold came out up to 14 ps worse than the global-route estimate on paths with large
# clock skew, and routed slew up to 5% over the estimate on long flop outputs
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree: the ORFS repair is skipped, because the port budgets only hold once the SDC
# has been read again with the tree built, which clock_finish.tcl does before its repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/lib/clock_prepare.tcl
export POST_CTS_TCL = flow/lib/clock_finish.tcl
export FLOW_CLOCK_MACRO_MASTERS = fakeram_256x64 fakeram_256x128
# Port registers get a tree of their own (flow/lib/port_clock_tree.tcl): the stock tree
# left the result registers 68 ps after the mean, against 44 ps allowed
export FLOW_PORT_TREE_SKIP = clk scan_* test_mode
export FLOW_PORT_TREE_TRUNK = BUFx24_ASAP7_75t_L
