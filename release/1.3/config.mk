# Release 1.3 keeps release 1.2's flow settings except where this file sets them again.
include $(dir $(lastword $(MAKEFILE_LIST)))../1.2/config.mk

# MEMORY CLOCK GATES
# The gate of each memory port takes the place of the memory's clock pin in the tree: its clock pin is
# taken off before the tree is built and hung on the register tree after it, and it is placed before
# the memory's pin. Its test enable goes to scan_en with those of the inferred gates.
export MEMORY_CLOCK_GATES = 1
# A memory clock pin loads its gate with 25 fF. Behind the RTL's ICGx1, the crossing files' read clocks
# came up to 81 ps after their leaves in the first trial (C1), so the gates are made stronger.
export MEMORY_GATE_CELL = ICGx4_ASAP7_75t_SL
export GATE_TEST_ENABLE_NAMES = clockgate* *.u_clock_gate.u_icg *.u_write_gate.u_icg *.u_read_gate.u_icg

# SCAN
# A lockup latch stands beside the leaf buffer that clocks it, not at the flop that it feeds.
export LOCKUP_AT_LEAF = 1

# POWER
# The memory gates leave the power goal far behind, so setup slack is no longer given to power after
# the tree.
unexport RECOVER_POWER_PERCENT

# MEMORY CLOCKS
# A gated memory is clocked up to 60 ps ahead of the latest register of its domain when the tree is
# built, in place of release 1.2's 35, so that more of the memories' write inputs meet their 50 ps
# of hold without delay cells. The routed skew, memory clock pins counted, stays within 80 ps.
export MACRO_SKEW_ROOM = 60
# A memory whose buffer climbs the tree takes its buffer along to the tree buffer that it climbs to,
# and no climb may make a domain's latest register later than 340 ps at the tree stage: in trial C13
# the memories' wires on nets high in the tree took core_clk's insertion to 351.9 ps there.
export MACRO_BUFFER_AT_TAP = 1
export MACRO_INSERTION_LIMIT = 340

# SCAN ENABLE
# The layout builds the scan-enable tree to 800 ps at SS, within the 1 ns that the test sequence
# leaves it (constraints/trg_flow.sdc).
export SCAN_ENABLE_MAX_DELAY = 800
