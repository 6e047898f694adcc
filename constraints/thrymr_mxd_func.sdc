# Thrymr-MXD functional mode

# Engine and AHB clocks, asynchronous to each other
create_clock -name clk -period 1071 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low too, so the reset synchronizer is in the path.
set_case_analysis 0 [get_ports test_mode]

source constraints/thrymr_mxd_func_ports.sdc

# Scan controls
budget {scan_en test_mode} $engine [expr {0.5 * $engine_period}]
