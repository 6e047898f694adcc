# Thrymr-MXD B0 layout constraints

source constraints/thrymr_mxd_flow.sdc

# Apply the B0 correlation rules
# As in the B0 modes, hold uncertainty rises to 10 ps and data nets are held
# to 90 ps of transition. Clock nets stay at 90 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
