# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT DRIVE AND LOAD
# The timing views for integration are written without the driving cell, which would otherwise
# be counted into every arc from a port.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI STREAM
set axi_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set axi_outputs [get_ports s_axis_tready]
if {$sdc_mode ne "shift"} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 400 $axi_inputs
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 $axi_inputs
  set_output_delay {*}[at_mean_arrival core_clk] -max 400 $axi_outputs
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 $axi_outputs
}

# TRANSMIT AND RECEIVE
set link_inputs [get_ports {tx_ready rx_data[*] rx_valid}]
set link_outputs [get_ports {tx_data[*] tx_start[*] tx_end[*] tx_valid}]
if {$sdc_mode ne "shift"} {
  set_input_delay {*}[at_mean_arrival link_clk] -max 450 [get_ports tx_ready]
  set_input_delay {*}[at_mean_arrival link_clk] -max 400 [get_ports {rx_data[*] rx_valid}]
  set_input_delay {*}[at_mean_arrival link_clk] -min 0 $link_inputs
  set_output_delay {*}[at_mean_arrival link_clk] -max 500 $link_outputs
  set_output_delay {*}[at_mean_arrival link_clk] -min 0 $link_outputs
}

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
if {$sdc_mode in {func flow}} {
  set_input_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_inputs
  set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
  set_output_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_outputs
  set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs
}

# TESTER PINS
# In the test modes the tester drives and strobes every pin that no running functional clock times.
set tester_inputs [get_ports {test_mode scan_en scan_in[*]}]
set tester_outputs [get_ports {scan_out[*]}]
if {$sdc_mode eq "shift"} {
  set tester_inputs [concat $tester_inputs $axi_inputs $link_inputs $apb_inputs]
  set tester_outputs [concat $tester_outputs $axi_outputs $link_outputs $apb_outputs]
}
if {$sdc_mode eq "capture"} {
  set tester_inputs [concat $apb_inputs]
  set tester_outputs [concat $apb_outputs]
}
# Once the tree is built, the layout's constraints also time the scan ports, and the APB ports that
# the tester drives in capture, against scan_clk, so that hold repair covers them for the test
# modes. test_mode and scan_en stay free there.
if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_inputs
  # The layout reads the scan inputs' hold about 10 ps better than the sign-off's shift mode at FF.
  # Where a release's settings give SCAN_IN_HOLD_MARGIN in ps, the layout keeps that much in hand.
  set scan_in_hold [expr {[info exists ::env(SCAN_IN_HOLD_MARGIN)] ? -$::env(SCAN_IN_HOLD_MARGIN) : 0}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min $scan_in_hold $scan_inputs
  set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_outputs
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs
  set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 -add_delay $apb_inputs
  # The layout's extraction and clock reference, taken with test_mode free, put these paths about 7 ps
  # better than the sign-off's capture mode at FF (R8: -0.9 ps at apb_pwdata[29]). The layout keeps
  # 10 ps of hold in hand on them; the sign-off modes keep the specification's 0.
  set_input_delay {*}[at_mean_arrival scan_clk] -min -10 -add_delay $apb_inputs
}
if {$sdc_mode in {shift capture}} {
  set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $tester_inputs
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_inputs
  set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $tester_outputs
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_outputs
}

# RESETS
# The resets are asynchronous inputs. They are bounded to the registers, which are the synchronizers in
# func and every register behind the bypass in the test modes, with no hold check. Their paths to the
# ready outputs are asynchronous too and stay out of the bound, which would else be taken against the
# output delays.
set resets [get_ports {core_rst_n link_rst_n apb_rst_n}]
set_max_delay 888 -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# CROSSINGS
# The clocks of each mode are asynchronous to each other, and every path between them ends in a synchronizer or a
# two-clock memory, so it gets a bound and no hold check. Core to link paths are also never clocked in the same
# capture window, since OCC B starts its pulses only after OCC A is done.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    # Each pair of asynchronous clocks is bounded and has no hold check.
    set_max_delay 888 -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
  }
}
