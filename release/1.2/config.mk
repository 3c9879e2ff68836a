# Release 1.2 keeps release 1.0's flow settings except where this file sets them again.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
RELEASE_DIR := $(PROJECT_DIR)/release/1.2

# FLOORPLAN
# The test enable of every clock gate that synthesis infers goes to scan_en. Global placement leaves
# 5 um free in front of the macro pins, where M6 ran over capacity with 2 um.
export POST_FLOORPLAN_TCL = $(RELEASE_DIR)/floorplan.tcl
export MACRO_PIN_STRIP = 5.0

# SPARE CELLS
# Groups on a 40 x 36 um grid, and more where a free point of the core lies over 27 um from every
# group, so that each register has a group within 30 um once placed. Each group holds a tie cell, a
# scan flop of core_clk and one of link_clk, and the gates below.
export POST_GLOBAL_PLACE_TCL = $(RELEASE_DIR)/global_place.tcl
export SPARE_PITCH = 40 36
export SPARE_REACH = 27
export SPARE_CLOCK_REACH = 30
export SPARE_GATES = NAND2x1 3 NOR2x1 3 AND2x2 1 AND3x1 1 OR3x1 1 AOI21x1 2 OAI21x1 1 AOI22x1 2 OAI22x1 1 XOR2x1 1 \
  XNOR2x1 1 INVx2 2 BUFx4 1

# CLOCK TREE AND HOLD
# Input port buffers whose paths miss hold become delay cells (flow/port_delay.tcl). Hold is repaired
# with the delay cells alone, which give nearly three times the delay of a BUFx2 at FF for the same
# area, and only where it is missed. The repair after global route is left out: in the first trials it
# padded paths that met hold with 1,400 buffers, and the repair on the routed wires mends what is left.
export POST_TREE_TCL = $(RELEASE_DIR)/post_tree.tcl
# The memories are clocked at most 35 ps ahead of the latest register when the tree is built, in place
# of 50: routing then made the latest register 20 to 35 ps later, and 50 took the spread to 85 ps.
export MACRO_SKEW_ROOM = 35
export HOLD_DELAY_CELLS_ONLY = 1
export SKIP_INCREMENTAL_REPAIR = 1
# On the routed wires hold is repaired to 10 ps until the flow reads 5 ps: with 3 ps, the sign-off's
# own extraction found 18 endpoints at FF up to 3.8 ps short (run R13).
export ROUTE_HOLD_MARGIN = 10
export ROUTE_HOLD_TARGET = 5

# POWER
# After the repairs of the tree, the setup slack above 10 ps goes to smaller and slower cells.
export RECOVER_POWER_PERCENT = 100
export RECOVER_POWER_MARGIN = 10


# PLACEMENT
# Routability-driven placement aims at 90% of the routing capacity in place of 100%, for the small
# crowded areas beside the AXI pins that global routing left over capacity.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
