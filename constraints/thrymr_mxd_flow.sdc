# Thrymr-MXD layout constraints

# Engine and AHB clocks, asynchronous to each other
create_clock -name clk -period 1071 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

source constraints/thrymr_mxd_func_ports.sdc

# Scan controls
# Hold test_mode low, as in the functional mode. Its only load is the reset
# synchronizer's bypass, and left free it put the tree's latency into a
# bound from the port to every ready and valid output.
set_case_analysis 0 [get_ports test_mode]

# Leave scan_en free, so that repair also sees the shift paths.
budget scan_en $engine 0

# scan_en changes only between modes, but here it reaches both clock
# domains. Bound it to one engine period rather than to the nearest edges
# of two asynchronous clocks. Its budget starts at the mean clock arrival,
# so the bound counts the tree's latency at the flops as well.
set_max_delay $engine_period -from [get_ports scan_en]
