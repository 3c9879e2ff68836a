set sdc_mode capture

# MODE
# In capture test_mode is high and scan_en low, so each OCC passes its functional pulses.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs have no function outside shift, where the scan muxes select them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# CORE CLOCK
# Two pulses through OCC A at the functional period.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LINK CLOCK
# Two pulses through OCC B at the functional period.
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# SCAN CLOCK
# One pulse for the APB registers through the APB test mux.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/trg_common.sdc
