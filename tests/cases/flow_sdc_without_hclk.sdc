# Flow constraints with the AHB clock left out, for the placed-design check

create_clock -name clk -period 1071 [get_ports clk]
