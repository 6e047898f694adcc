# B0 repair count on the routed A0 layout

source [file join [file dirname [info script]] .. flow corners.tcl]
set def [expr {[info exists ::env(B0_DEF)] ? $::env(B0_DEF) : [stage_path final.def]}]
set spef [expr {[info exists ::env(B0_SPEF)] ? $::env(B0_SPEF) : [stage_path final.spef]}]

# Read the layout and time it in the functional mode
read_def $def
set ::clock_tree_built 1
read_sdc $VIEW_SDC
set_propagated_clock [all_clocks]
foreach corner $CORNERS {
  read_spef -corner $corner $spef
}

# Count the nets over 90 ps at the slow corner
# The limit is lowered to B0's so that the violators are the nets B0 must
# mend. Clock nets are held to 90 ps in A0 already, so any among them are
# A0 misses as well.
set_max_transition 90 [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
set slow_nets {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "b0_margins: cannot find the pin $pin_name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend slow_nets [get_full_name $net]
    }
  }
}
set slow_nets [lsort -unique $slow_nets]

# Count the endpoints with hold slack under 10 ps at the fast corner
# Another 10 ps of hold uncertainty turns each such endpoint into a violator.
set_clock_uncertainty -hold 15 [all_clocks]
with_output_to_variable text {report_checks -path_delay min -corner fast -format end -group_path_count 1000000 -endpoint_path_count 1}
set hold_endpoints 0
foreach line [split $text "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr hold_endpoints
  }
}

# Compare the fixes with 2% of the cells
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set touched [expr {[llength $slow_nets] + $hold_endpoints}]
puts [format "b0: nets over 90 ps at SS: %d" [llength $slow_nets]]
puts [format "b0: endpoints with hold slack under 10 ps at FF: %d" $hold_endpoints]
puts [format "b0: %d fixes against %d cells, %.2f%% (limit 2%%)" $touched $cells [expr {100.0 * $touched / $cells}]]
