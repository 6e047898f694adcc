# B0 ECO settings

source [file join [file dirname [info script]] .. flow config_finish.tcl]

# Repair hold only where it fails. With a margin of zero or more, the
# repair also pads every endpoint that meets hold narrowly, which took over
# 3,000 buffers on the A0 layout and would spend the whole cell budget.
set ECO_HOLD_MARGIN -0.01

# Repair hold against 6 ps more than B0's 10 ps of uncertainty. On the
# routed A0 layout, with sign-off's parasitics, sign-off timed the worst
# input-port hold path about 4 ps worse than the flow's timer does.
set B0_HOLD_UNCERTAINTY 10
set ECO_HOLD_GUARD 6

# Repair slew to 8% under the limit. The flow's own extraction, which later
# rounds time on, reads slew about 5% under sign-off's, and routing the new
# buffers' wires can put a net back over.
set ECO_SLEW_MARGIN 8
set ECO_ROUNDS 3
