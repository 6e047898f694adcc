# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_pins
load_timing

set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Place with the ports fixed, and weight late nets when asked
set options [list -density $PLACE_DENSITY]
if {$PLACE_TIMING_DRIVEN} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage 5_1_global_place
