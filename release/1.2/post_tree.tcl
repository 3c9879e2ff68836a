source $::env(FLOW_DIR)/spare_clocks.tcl
source $::env(FLOW_DIR)/port_delay.tcl
