# Parasitics of the routed layout

source [file join [file dirname [info script]] config_finish.tcl]

# Read the routed layout
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file join $BUILD 8_route.def]

# Extract with the kit's rules and via resistance
foreach {layer ohms} $VIA_RESISTANCE {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RC_RULES
write_spef [file join $BUILD 8_route.spef]
