export DESIGN_NAME = trg
export DESIGN_NICKNAME = trg
export PLATFORM = asap7
export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
# LVT comes first, so it gives the flops, tie cells and hold buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACRO_KINDS = fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach kind,$(MACRO_KINDS),$(FLOW_HOME)/platforms/asap7/lef/$(kind).lef)
export ADDITIONAL_LIBS = $(foreach kind,$(MACRO_KINDS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(kind).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Every stage times and repairs at SS and FF. The memories have one typical view, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 3

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/trg_flow.sdc

# FLOORPLAN
# The outline, macro places and pin places come from flow/floorplan.py.
include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_HALO = 2.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# CLOCK ROOTS
# Each OCC and the APB test mux are fixed after global placement, halfway from the mean of their
# clock port pins to the mean of their registers (flow/clock_cells.tcl, run by the scan stitch).
export CLOCK_ROOT_FRACTION = 0.5
export REMOVE_ABC_BUFFERS = 1

# ROUTING LAYERS
# Signals stay on M7 and below. M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
# Clock nets that reach no register or macro clock pin, the trunks, route on M6 and M7. Leaf nets
# route as signals.
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 32
export SCAN_CHAIN_LENGTH = 550
export SCAN_ENABLE = scan_en
export LOCKUP_LATCH = DLLx1_ASAP7_75t_L
export SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
# SLVT buffers, SRAM clock pins off the tree while it is built.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -repair_clock_nets
# Timing repair after the tree runs in the hook, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# ROUTING
# The last setup and hold misses are repaired on the routed wires, in the step that routes them.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
