# B0 ECO settings

source [file join [file dirname [info script]] .. flow config_finish.tcl]

# Repair hold only where it fails. With a margin of zero or more, the
# repair also pads every endpoint that meets hold narrowly, which took over
# 3,000 buffers on the A0 layout and would spend the whole cell budget.
set ECO_HOLD_MARGIN -0.01

# Repair slew to 8% under the limit. The flow's own extraction, which later
# rounds time on, reads slew about 5% under sign-off's, and routing the new
# buffers' wires can put a net back over.
set ECO_SLEW_MARGIN 8
set ECO_ROUNDS 3
