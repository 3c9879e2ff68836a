set sdc_mode shift

# MODE
# In shift both test pins are high, so scan_clk reaches every scanned register.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays held rather than timed as data on scan_clk with its 4 ns budget. Freed, it would open the
# functional D paths to scan_clk, make the OCC clock-mux selects clock-gating checks that a budget from the
# rising edge fails for hold, and leave OCC A's start synchronizer on the stopped core_clk unconstrained.
# The layout report bounds the arrivals of scan_en and test_mode instead.
set_case_analysis 1 [get_ports scan_en]

# core_clk and link_clk run through shift, but every clock mux then passes scan_clk, so they reach only the
# OCC flops and gate latches off the chains. Those paths are the same in capture, where they are timed at
# the functional periods, so the ports are held here and scan_clk is the shift analysis's only clock.
set_case_analysis 0 [get_ports {core_clk link_clk}]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/trg_common.sdc
