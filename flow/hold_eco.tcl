# Hold repair on the routed layout

set block [ord::get_db_block]
set fast [lindex $CORNERS 1]

# Time the routed wires on OpenROAD's extraction, which sign-off's matches.
# The layout tool's own extraction reads some clock branches faster, by up
# to 7.4 ps of hold at FF (runs/hold_final.rst).
foreach corner $CORNERS {
  read_spef -corner $corner [stage_path 8_route.spef]
}
load_timing
set worst_before [worst_slack -min -corner $fast]
report_checks -path_delay min -corner $fast -group_path_count 20 -format end > [stage_path 9_hold.before]

# Note every cell's master
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}

# Repair hold on the routed wires. The target check counts the cells added
# here as hold buffers by their names.
global_route -start_incremental -allow_congestion
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $FINAL_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT {*}$HOLD_REPAIR_OPTIONS
set_dont_use $HOLD_DELAY_CELLS

# List the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}

# Legalize them alone and drop the wires of their nets
if {[dict size $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement
  set rerouted {}
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set rerouted [$net getName] $net
    }
  }
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental -allow_congestion

# Route the touched nets in detail
set violations 0
if {[dict size $changed]} {
  detailed_route \
    -output_drc [stage_path 9_hold.drc.rpt] \
    -bottom_routing_layer $ROUTE_BOTTOM_LAYER \
    -top_routing_layer $ROUTE_TOP_LAYER \
    -droute_time_limit $ROUTE_TIME_LIMIT \
    -verbose 1
  if {[file exists [stage_path 9_hold.drc.rpt]]} {
    set report [open [stage_path 9_hold.drc.rpt]]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $report
  }
}
set summary [open [stage_path 9_final.summary] a]
puts $summary [format "final_hold_before_ps %.2f" $worst_before]
puts $summary "final_hold_cells [dict size $changed]"
puts $summary "final_hold_route_violations $violations"
close $summary
puts [format "flow: %d cells for hold under %.1f ps (worst %.2f ps before), %d routing violations after them" \
  [dict size $changed] $FINAL_HOLD_MARGIN $worst_before $violations]
