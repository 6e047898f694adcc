# Thrymr-MXD B0 functional mode

source constraints/thrymr_mxd_func.sdc

# Apply the B0 correlation rules
# Hold uncertainty rises to 10 ps and data nets are held to 90 ps of
# transition. Clock nets stay at 90 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
