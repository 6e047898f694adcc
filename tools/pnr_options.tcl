# Layout tool options

# Pad only the endpoints that miss the hold margin. Left to itself, the hold
# repair also pads endpoints that meet the margin narrowly, which took most
# of the hold buffers after the tree and at routing (runs/cell_goals.rst).
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
