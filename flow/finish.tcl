# Fill, final layout and parasitics

source [file join [file dirname [info script]] corners.tcl]

# Estimate wires as the extraction will, now that each net has its layers
set ROUTED_ESTIMATES 1
load_stage 8_route
load_timing
file delete [stage_path 9_final.summary]

# Repair the hold misses that detailed routing and the clock repeaters left
source [file join [file dirname [info script]] hold_eco.tcl]

# Fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement

# Write the layout and netlist; extraction drops the router's patches, so it
# comes after these
save_stage 9_final
write_def [stage_path final.def]
write_verilog -remove_cells $FINAL_REMOVE_CELLS [stage_path final.v]

# Extract once and time both corners on it; the kit has one set of RC rules.
# Shorts that the router left would stop extraction, so they only warn here:
# the route stage counts them and sign-off judges them.
set_via_resistance
extract_parasitics -ext_model_file $RC_RULES -allow_connection_faults
write_spef [stage_path final.spef]
foreach corner $CORNERS {
  read_spef -corner $corner [stage_path final.spef]
}

# Read the constraints again on the extracted wires, so that the port
# budgets' reference register is chosen on them (runs/hold_correlation.rst)
load_timing

# Report the routed design
foreach corner $CORNERS {
  report_clock_skew -corner $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path 9_final.checks]
report_checks -path_delay max -group_path_count 10 > [stage_path 9_final.paths]
report_checks -path_delay min -group_path_count 10 -corner fast >> [stage_path 9_final.paths]
timing_summary 9_final
