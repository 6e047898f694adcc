# Layout tool options

# Pad only the endpoints that miss the hold margin. Left to itself, the hold
# repair also pads endpoints that meet the margin narrowly, which took most
# of the hold buffers after the tree and at routing (runs/cell_goals.rst).
set HOLD_REPAIR_OPTIONS {-hold_missed_only}

# Give the setup slack beyond the target to area and power, in timed
# placement and in setup repair
set OPT_CONFIG {-spend_slack 1}

# On the global routes, change only the cells of failing paths. Otherwise
# the repair sizes cells all over the layout for a few endpoints.
set ROUTE_SETUP_REPAIR_OPTIONS {-few_cells}
