# expected: unconstrained endpoints
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
