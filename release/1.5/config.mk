# Release 1.5 keeps release 1.3's flow settings except where this file sets them again.
include $(dir $(lastword $(MAKEFILE_LIST)))../1.3/config.mk

# SCAN INPUTS
# The layout read +10.4 ps of hold at the fast corner from scan_in[7] to its first flop, where the
# sign-off's shift mode at FF read -0.009 ps (run S4 on layout G1). The layout keeps 15 ps of hold in
# hand on the scan inputs (constraints/trg_common.sdc).
export SCAN_IN_HOLD_MARGIN = 15
