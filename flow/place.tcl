# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_rows
load_timing

set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
estimate_parasitics -placement

# Repair slew, load and fanout, which also builds the scan_en tree
repair_design
detailed_placement

# Repair setup on the legal placement
if {$PLACE_REPAIR_TIMING} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $SETUP_MARGIN
  detailed_placement
}
check_placement

# Report the placed design
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > [stage_path 5_3_place.paths]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path 5_3_place.checks]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
set summary [open [stage_path 5_3_place.summary] w]
foreach {key value} [list \
    cells $count \
    cell_area_um2 [format %.1f $cells] \
    macro_area_um2 [format %.1f $macros] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.2f [expr {100 * ($cells + $macros) / $core_area}]] \
    scan_en_port_loads $scan_en_loads \
    wns_ps [format %.1f [worst_slack -max]] \
    tns_ps [format %.1f [total_negative_slack -max]]] {
  puts $summary "$key $value"
  puts [format "flow: %-20s %s" $key $value]
}
close $summary

save_stage 5_3_place
write_verilog [stage_path 5_3_place.v]
