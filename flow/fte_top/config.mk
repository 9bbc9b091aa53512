# Top settings

export DESIGN_NAME = fte_top
export DESIGN_NICKNAME = fte_top
export PLATFORM = asap7

# Sources and constraints: the partition is a macro from its abstract, the PLL a black box
FLOW_DESIGN_JSON = designs/fte_top.json
export VERILOG_FILES ?= $(shell python3 flow/lib/design_files.py $(FLOW_DESIGN_JSON) 'rtl/stream/*.v')
# SDC_FILE is given by flow/flow.mk
export SYNTH_HDL_FRONTEND = slang

# Keep the clock muxes and the PLL clamp as identifiable cells beside the PLL, and flatten the
# rest at once, as the RTL comparison reads it
export SYNTH_HIERARCHICAL = 0
# The slang reader names each module after its instance
export SYNTH_KEEP_MODULES = clock_mux$$fte_top.u_core_clk_mux clock_mux$$fte_top.u_fabric_clk_mux \
                            pll_clamp$$fte_top.u_pll_clamp

# Synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export ASAP7_USE_VT ?= LVT SLVT
export ADDER_MAP_FILE :=
# State registers keep their RTL encoding, and no register moves into a memory or ROM read
# port, so that each register pairs with its RTL register
export SYNTH_ARGS ?= -noabc -nofsm -nordff

# Partition and PLL macros
FLOW_STREAM_VIEWS ?= build/flow/results/asap7/fte_stream/base
export ADDITIONAL_LEFS = $(FLOW_STREAM_VIEWS)/fte_stream.lef views/pll/fte_pll.lef
export ADDITIONAL_LIBS = $(FLOW_STREAM_VIEWS)/fte_stream_ss.lib views/pll/fte_pll_ss.lib

# Floorplan
export PRE_FLOORPLAN_TCL = flow/fte_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_swap.tcl
export IO_CONSTRAINTS = flow/fte_top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/fte_top/macros.tcl
export POST_MACRO_PLACE_TCL = flow/fte_top/blockages.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/fte_top/pdn.tcl
export POST_PDN_TCL = flow/fte_top/pll_supply.tcl

# Pins and routing layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: setup repair after resizing, and the supply pins of added cells joined after each step
export POST_GLOBAL_PLACE_TCL = flow/lib/post_global_place.tcl
export POST_RESIZE_TCL = flow/lib/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = flow/fte_top/fence.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export PLACE_DENSITY ?= 0.60
export TNS_END_PERCENT = 100

# Corners from the clock tree on, when flow/top.mk sets CORNERS: setup at SS, hold at SS and FF
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLOW_STREAM_VIEWS)/fte_stream_ss.lib views/pll/fte_pll_ss.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLOW_STREAM_VIEWS)/fte_stream_ff.lib views/pll/fte_pll_ff.lib

# Clock trees: the core trunk, H-tree and column taps are placed by script and the tree builder
# adds only the leaf trees. Timing is repaired after the balance, with the SDC read again.
export PRE_CTS_TCL = flow/fte_top/clock_tree.tcl
export POST_CTS_TCL = flow/fte_top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Routed hold at FF came out up to 28 ps worse than the flow's estimate on paths between band
# registers, and routed slew up to 13% over the limit on long nets. A hold margin of 30 ps ran
# repair out of buffers (RSZ-0060 after 7,635) on the shift paths into SI, so the rest is left
# to the routed ECO.
export HOLD_SLACK_MARGIN ?= 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing: signals on M2 to M7, with M1 for pin access only. The core grid's M5 is cleared at
# the partitions' edges before detailed routing, and the router stops after 20 passes.
export PRE_GLOBAL_ROUTE_TCL = flow/fte_top/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/fte_top/route_prepare.tcl
export DETAILED_ROUTE_END_ITERATION = 20

# Final: M8 and M9 resistance for the flow's own drop analysis, and the partitions' GDS
export PRE_FINAL_REPORT_TCL = flow/fte_top/final_report.tcl
export PWR_NETS_VOLTAGES = VDD 0.7 VDD_PLL 0.7
export GND_NETS_VOLTAGES = VSS 0
export ADDITIONAL_GDS = $(FLOW_STREAM_VIEWS)/6_final.gds
# One regular expression: the SRAMs and the PLL black box have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*|fte_pll
