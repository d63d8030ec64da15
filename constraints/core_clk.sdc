create_clock -name core_clk -period $core_period [get_ports clk]
