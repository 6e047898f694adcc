# Port hold against the budgets' reference register

source [file join [file dirname [info script]] .. flow corners.tcl]
set def [stage_path final.def]
set output [expr {[info exists ::env(HOLD_REFERENCE)] ? $::env(HOLD_REFERENCE) : [stage_path hold_reference.txt]}]

# Read the layout as the routing and final stages and the B0 ECO do,
# constraints first and parasitics after
read_def $def
load_timing
lassign $CORNERS slow fast
foreach corner $CORNERS {
  if {[info exists ::env(HOLD_REFERENCE_PARASITICS)]} {
    read_spef -corner $corner [file join $::env(HOLD_REFERENCE_PARASITICS) $CORNER_TAG($corner).spef]
  } else {
    read_spef -corner $corner [stage_path final.spef]
  }
}

# Pick the reference pin, its arrival and the slack out of a path report
proc path_figures {text} {
  set reference ""
  set arrival ""
  set previous ""
  foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
      if {![regexp {\s(-?[0-9.]+)\s+\S+\s+(\S+)/CLK\s} $previous -> arrival reference]} {
        error "hold_reference: cannot read the reference from '$previous'"
      }
    }
    set previous $line
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "hold_reference: no slack in the path report"
  }
  if {$reference eq ""} {
    error "hold_reference: the path does not start at a budgeted input port"
  }
  return [list $reference $arrival $slack]
}

# Find the input port with the worst hold at the fast corner
proc worst_port_hold {fast} {
  set paths [find_timing_paths -path_delay min -from [all_inputs] -scene $fast -group_path_count 1]
  if {![llength $paths]} { error "hold_reference: no hold path from an input port" }
  return [get_full_name [get_property [lindex $paths 0] startpoint]]
}

# Report the path through one port
proc report_port {port fast} {
  with_output_to_variable text {
    report_checks -path_delay min -scene $fast -through [get_ports $port] -format full_clock_expanded -digits 4
  }
  return [path_figures $text]
}

# Report the worst port path as the stages see it
set report [open $output w]
set port [worst_port_hold $fast]
lassign [report_port $port $fast] reference arrival slack
puts $report "read_before_parasitics $port reference $reference arrival_ps $arrival hold_slack_ps $slack"

# Read the constraints again, so that at_mean_arrival picks its register
# on the extracted parasitics, as sign-off does
read_sdc $::SDC
set_propagated_clock [all_clocks]
lassign [report_port $port $fast] reference arrival slack
puts $report "read_after_parasitics $port reference $reference arrival_ps $arrival hold_slack_ps $slack"
close $report
puts "hold_reference: written to $output"
