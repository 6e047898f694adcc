# Thrymr-MXD scan shift mode

# Both clocks at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Scan enable is held high while shifting.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high too, so the tester drives the engine reset.
set_case_analysis 1 [get_ports test_mode]

source constraints/thrymr_mxd_common.sdc

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Engine side
budget {disp_* snot_* l2_* arr_* scan_en test_mode} $engine 5000
budget $engine_scan $engine 5000

# AHB side
budget {ahb_* hresetn} $bus 5000
budget $bus_scan $bus 5000
