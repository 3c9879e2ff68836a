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
export REMOVE_ABC_BUFFERS = 1

# ROUTING LAYERS
# Signals stay on M7 and below. M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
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
# Timing repair after the tree runs in the hook, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
