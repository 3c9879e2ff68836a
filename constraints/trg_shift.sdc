set sdc_mode shift

# MODE
# In shift both test pins are high, so scan_clk reaches every scanned register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held during shift, so the unscanned OCC flops keep their state.
set_case_analysis 0 [get_ports {core_clk link_clk}]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/trg_common.sdc
