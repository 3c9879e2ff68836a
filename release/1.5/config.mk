# Release 1.5 keeps release 1.3's flow settings except where this file sets them again.
include $(dir $(lastword $(MAKEFILE_LIST)))../1.3/config.mk

# SCAN INPUTS
# The layout read +10.4 ps of hold at the fast corner from scan_in[7] to its first flop, where the
# sign-off's shift mode at FF read -0.009 ps (run S5 on layout G1). The layout keeps 15 ps of hold in
# hand on the scan inputs (constraints/trg_common.sdc).
export SCAN_IN_HOLD_MARGIN = 15

# MEMORY CLOCKS
# A step up the tree is judged with the memory's own clock pin counted among the latest arrivals of its
# domain, as the layout report counts it. In layout G2 the link domain's registers came within 2 ps of
# the 340 ps cap at the tree stage, so the gated clock of u_retry.g_bank[2] could not climb from its leaf
# and reached its pin at 372 ps, the latest of the domain (349.9 ps routed, 103 ps of scan_clk skew in
# shift).
export MACRO_INSERTION_WITH_PIN = 1
