# Thrymr-MXD layout constraints

# Engine and AHB clocks, asynchronous to each other
create_clock -name clk -period 1071 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

source constraints/thrymr_mxd_func_ports.sdc

# Scan controls
# Leave scan_en and test_mode free, so that repair also sees the shift paths.
budget {scan_en test_mode} $engine 0

# scan_en and test_mode change only between modes, but here they reach both
# clock domains and, through the reset bypass, the ready and valid outputs.
# Bound them to one engine period rather than to the nearest edges of two
# asynchronous clocks.
set_max_delay $engine_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
