create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
