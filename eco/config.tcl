# B0 ECO settings

source [file join [file dirname [info script]] .. flow config_finish.tcl]

# Repair hold only where it fails. With a margin of zero or more, the
# repair also pads every endpoint that meets hold narrowly, which took over
# 3,000 buffers on the A0 layout and would spend the whole cell budget.
set ECO_HOLD_MARGIN -0.01

# Repair hold against a guard above B0's 10 ps of uncertainty, for what the
# ECO's own extraction reads better than sign-off. With the constraints read
# after the parasitics, the ECO's last figure on its own extraction stood
# 0.2 ps (guard 6) and 1.1 ps (guard 1) above sign-off's B0 hold on the
# release 1.1 candidate (runs/eco_b0.rst, section Guard of release 1.1), so
# the guard is the larger gap rounded up. It was 6 ps while the constraints
# were read before the parasitics, which cost 830 hold buffers for 2 misses.
set B0_HOLD_UNCERTAINTY 10
set ECO_HOLD_GUARD 2

# Repair slew to 8% under the limit. The flow's own extraction, which later
# rounds time on, reads slew about 5% under sign-off's, and routing the new
# buffers' wires can put a net back over.
set ECO_SLEW_MARGIN 8

# Ports that the layout constraints hold constant by case analysis, with
# their values. The timer checks no slew on a constant net, while sign-off's
# electrical check does, so the ECO lifts these while it repairs and counts
# slew (runs/port_faults.rst, section B0 slew on the test_mode net).
set ECO_CASE_PORTS {test_mode 0}
set ECO_ROUNDS 3
