set sdc_mode flow

# The layout is timed in func with test_mode and scan_en left free, so that the OCC clock gates stay
# transparent to the timer and the shift paths get hold repair. Sign-off holds both by case analysis.

# CORE CLOCK
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LINK CLOCK
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# SCAN CLOCK
# In shift, scan_clk reaches every register through the three roots. Timed here as well, it has the
# trees balanced across the roots and the paths between domains repaired for hold in shift.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/trg_common.sdc

# SCAN ENABLE
# Every mode holds scan_en by case analysis, so no mode times its tree. The tester changes scan_en in
# the low phase of scan_clk, valid 4 ns after the falling edge, so it must settle at every register
# within the last 1 ns of that phase (doc/integration.rst, Test pin arrivals). Where the layout's
# settings give SCAN_ENABLE_MAX_DELAY in ps, the tree to the registers is built to it, with room left
# for the routed wires, and the layout report judges the routed tree against the 1 ns.
if {[info exists ::env(SCAN_ENABLE_MAX_DELAY)]} {
  set_max_delay $::env(SCAN_ENABLE_MAX_DELAY) -ignore_clock_latency -from [get_ports scan_en] -to [all_registers]
}

# In these constraints for the layout, scan_clk stands for shift, in which no functional clock runs.
# The sign-off modes time the pairs that run together.
set_false_path -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk apb_clk}]
set_false_path -from [get_clocks {core_clk link_clk apb_clk}] -to [get_clocks scan_clk]
