# Thrymr-MXD functional port budgets

source constraints/thrymr_mxd_common.sdc

# The array abuts the block, so its ports see a lighter load
set_load 5 [get_ports arr_* -filter "direction == output"]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set engine_period [get_property [get_clocks clk] period]
set bus_period [get_property [get_clocks hclk] period]

# Dispatch and store notices
budget {disp_* snot_*} $engine 480

# L2 request and response
budget l2_* $engine 540

# Array
budget arr_* $engine 430

# AHB slave, with hresetn released in step with hclk
budget {ahb_* hresetn} $bus 2000

# Scan chain ports, idle in this mode
budget $engine_scan $engine [expr {0.5 * $engine_period}]
budget $bus_scan $bus [expr {0.5 * $bus_period}]
