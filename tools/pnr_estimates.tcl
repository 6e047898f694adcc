# Estimates on global routes

# Read the kit's extraction rules, so that laypnr's estimates foretell the
# flow's extraction, which reads the same rules. Without them its estimates
# take the per-layer values of setRC.tcl alone.
set_extraction_rules_file $::PLATFORM/rcx_patterns.rules
