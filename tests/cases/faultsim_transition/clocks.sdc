create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_axi -period 2000 [get_ports clk_axi]
