# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]

# Estimate wires as the extraction will, now that each net has its layers
set ROUTED_ESTIMATES 1
load_stage 7_cts
load_timing

set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $SIGNAL_LAYERS $LAYER_ADJUSTMENT
set block [ord::get_db_block]
file delete [stage_path 8_route.summary]

# Route globally; overflow is left for detailed routing to judge
global_route -allow_congestion -congestion_report_file [stage_path 8_route.congestion.rpt] -verbose
estimate_parasitics -global_routing

# Read the constraints again on the global routes. The port budgets take
# their reference register's clock arrival when the constraints are read,
# and on placement estimates that register's FF clock came 8.2 ps after
# sign-off's, so port hold read about 8 ps optimistic (runs/hold_correlation.rst).
load_timing
timing_summary 8_route groute_

# Repair timing on the global routes, listing the new hold cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT {*}$HOLD_REPAIR_OPTIONS
set_dont_use $HOLD_DELAY_CELLS
file copy -force [stage_path 7_cts.hold_cells] [stage_path 8_route.hold_cells]
set hold_cells [open [stage_path 8_route.hold_cells] a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { puts $hold_cells [$inst getName] }
}
close $hold_cells
detailed_placement
global_route -end_incremental -allow_congestion
check_placement
estimate_parasitics -global_routing
timing_summary 8_route repaired_

# Repair antennas on the global routes
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin $ANTENNA_MARGIN
}

# Route in detail within the signal layers
detailed_route \
  -output_drc [stage_path 8_route.drc.rpt] \
  -bottom_routing_layer $ROUTE_BOTTOM_LAYER \
  -top_routing_layer $ROUTE_TOP_LAYER \
  -droute_time_limit $ROUTE_TIME_LIMIT \
  -verbose 1
set antenna_nets [check_antennas -report_file [stage_path 8_route.antenna.rpt]]

# Count what the router left
set violations 0
if {[file exists [stage_path 8_route.drc.rpt]]} {
  set report [open [stage_path 8_route.drc.rpt]]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $report
}
set summary [open [stage_path 8_route.summary] a]
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts "flow: $violations routing violations, $antenna_nets nets over the antenna rules"

# Repeat the clock nets that the tree stage left over its slew target, ahead
# of the final stage's extraction and hold repair
source [file join [file dirname [info script]] clock_repeaters.tcl]

save_stage 8_route
