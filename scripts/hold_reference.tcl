# Port hold against the reference register of the port budgets
#
# The port budgets count from the register whose clock arrives nearest the
# mean (at_mean_arrival), chosen when the constraints are read. This reads the
# final layout as the routing and final stages and the B0 ECO do, constraints
# first and parasitics after, reports the worst hold path from an input port
# at the fast corner, then reads the constraints again with the parasitics in
# place and reports the same path. The constraints are the flow's unless
# FLOW_SDC names others; HOLD_REFERENCE_PARASITICS names a folder of SS.spef
# and FF.spef to time on in place of the flow's own extraction.

source [file join [file dirname [info script]] .. flow corners.tcl]
set def [stage_path final.def]
set output [expr {[info exists ::env(HOLD_REFERENCE)] ? $::env(HOLD_REFERENCE) : [stage_path hold_reference.txt]}]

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

# Reference pin, its arrival and the slack of one path report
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

proc worst_port_hold {fast} {
  set paths [find_timing_paths -path_delay min -from [all_inputs] -scene $fast -group_path_count 1]
  if {![llength $paths]} { error "hold_reference: no hold path from an input port" }
  return [get_full_name [get_property [lindex $paths 0] startpoint]]
}

proc report_port {port fast} {
  with_output_to_variable text {
    report_checks -path_delay min -scene $fast -through [get_ports $port] -format full_clock_expanded -digits 4
  }
  return [path_figures $text]
}

set report [open $output w]
set port [worst_port_hold $fast]
lassign [report_port $port $fast] reference arrival slack
puts $report "read_before_parasitics $port reference $reference arrival_ps $arrival hold_slack_ps $slack"

# Read the constraints again, now that the parasitics are in place
read_sdc $::SDC
set_propagated_clock [all_clocks]
lassign [report_port $port $fast] reference arrival slack
puts $report "read_after_parasitics $port reference $reference arrival_ps $arrival hold_slack_ps $slack"
close $report
puts "hold_reference: written to $output"
