# A clock and no port delays, so every port path is unconstrained
create_clock -name clk_core -period 833 [get_ports clk_core]
