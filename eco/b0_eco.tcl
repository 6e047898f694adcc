# B0 timing ECO on the routed A0 layout

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set a0 $::env(ECO_FROM)
set parasitics $::env(ECO_PARASITICS)
set block ""

# Run a script with the constant ports' case analysis lifted, so that the
# timer checks slew on their nets too
proc with_case_lifted {script} {
  foreach {port value} $::ECO_CASE_PORTS {
    unset_case_analysis [get_ports $port]
  }
  set status [catch {uplevel 1 $script} result]
  foreach {port value} $::ECO_CASE_PORTS {
    set_case_analysis $value [get_ports $port]
  }
  if {$status} { error $result }
  return $result
}

# Report B0's misses at both corners into the stage summary
proc eco_figures {step} {
  set summary [open [stage_path eco.summary] a]
  with_case_lifted {
    with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} { error "eco: cannot find the pin $name" }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set_clock_uncertainty -hold $::B0_HOLD_UNCERTAINTY [all_clocks]
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set hold_misses 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} { incr hold_misses }
  }
  set figures [list \
    slew_nets_SS [llength [lsort -unique $nets]] \
    hold_misses_FF $hold_misses \
    setup_wns_SS_ps [worst_slack -max -corner slow] \
    setup_tns_SS_ps [total_negative_slack -max -corner slow] \
    hold_wns_FF_ps [worst_slack -min -corner fast] \
    hold_tns_FF_ps [total_negative_slack -min -corner fast]]
  set_clock_uncertainty -hold [expr {$::B0_HOLD_UNCERTAINTY + $::ECO_HOLD_GUARD}] [all_clocks]
  foreach {key value} $figures {
    puts $summary [format "%s%s %.1f" $step $key $value]
    puts [format "eco: %-26s %.1f" $step$key $value]
  }
  close $summary
  return [list [llength [lsort -unique $nets]] $hold_misses [worst_slack -min -corner fast]]
}

# Load the routed A0 layout with sign-off's parasitics
file mkdir $BUILD
file delete [stage_path eco.summary]
read_db [file join $a0 9_final.odb]
set block [ord::get_db_block]
load_timing
read_spef -corner slow [file join $parasitics SS.spef]
read_spef -corner fast [file join $parasitics FF.spef]

# Read the constraints again on sign-off's parasitics, so that the port
# budgets' reference register is chosen on them as sign-off chooses it
# (runs/hold_correlation.rst)
load_timing
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $SIGNAL_LAYERS $LAYER_ADJUSTMENT
eco_figures before_

# Note every cell's master and place
set origin {}
foreach inst [$block getInsts] {
  dict set origin [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Freeze the clock tree and the registers
# Resizing a register or a clock buffer would move clock pins and wires, so
# both stay as A0 routed them. Repair can still buffer a register's output.
set frozen_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr frozen_nets
  }
}
set frozen_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master isSequential] || [string match clk* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr frozen_cells
  }
}
puts "eco: $frozen_nets clock nets and $frozen_cells registers and clock cells kept"

# Repair and route again until sign-off's view holds no slew or hold miss.
# The first round times sign-off's own parasitics, later ones the
# extraction of the round before, with the vias' resistance as sign-off
# takes it.
set hold_added {}
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
  }

  # Repair slew, then hold, on the global routes
  remove_fillers
  global_route -start_incremental -allow_congestion
  with_case_lifted {
    repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin 0
  }
  set before_hold {}
  foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
  foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { lappend hold_added [$inst getName] }
  }
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0
  }

  # List the cells that this round added or resized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }

  # Legalize only the new and resized cells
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
  check_placement

  # Drop the wires of every net on a changed cell, so that they are routed again
  set rerouted {}
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set rerouted [$net getName] 1
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: round $round changed [dict size $changed] cells, [dict size $rerouted] nets rerouted"

  # Route the changed nets in detail
  detailed_route \
    -output_drc [stage_path eco.drc.rpt] \
    -bottom_routing_layer $ROUTE_BOTTOM_LAYER \
    -top_routing_layer $ROUTE_TOP_LAYER \
    -droute_time_limit $ROUTE_TIME_LIMIT \
    -verbose 1
  set violations 0
  if {[file exists [stage_path eco.drc.rpt]]} {
    set report [open [stage_path eco.drc.rpt]]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $report
  }

  # Fill the rows again and extract
  filler_placement $FILL_CELLS
  global_connect
  check_placement
  set_via_resistance
  extract_parasitics -ext_model_file $RC_RULES -allow_connection_faults
  write_spef [stage_path final.spef]
  foreach corner $CORNERS {
    read_spef -corner $corner [stage_path final.spef]
  }
  load_timing
  set misses [eco_figures round${round}_]
  if {[lindex $misses 0] == 0 && [lindex $misses 1] == 0 && [lindex $misses 2] >= -0.05} { break }
}

# Count the cells that differ from A0
set added 0
set moved 0
set resized 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  incr cells
  set name [$inst getName]
  if {![dict exists $origin $name]} {
    incr added
    continue
  }
  lassign [dict get $origin $name] was x y
  if {$was ne [$master getName]} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set touched [expr {$added + $resized + $moved}]
set summary [open [stage_path eco.summary] a]
foreach {key value} [list rounds [expr {min($round, $ECO_ROUNDS)}] cells $cells cells_added $added \
    cells_resized $resized cells_moved $moved hold_cells [llength $hold_added] \
    eco_cells_pct [format %.3f [expr {100.0 * $touched / $cells}]] route_violations $violations] {
  puts $summary "$key $value"
}
close $summary
puts [format "eco: %d added, %d resized, %d moved of %d cells (%.2f%%), %d routing violations" \
  $added $resized $moved $cells [expr {100.0 * $touched / $cells}] $violations]

# Write the B0 layout, its netlist and the hold cells of both steppings
save_stage 9_final
write_def [stage_path final.def]
write_verilog -remove_cells $FINAL_REMOVE_CELLS [stage_path final.v]
set a0_hold [open [file join $a0 8_route.hold_cells]]
set hold_cells [open [stage_path 8_route.hold_cells] w]
puts $hold_cells [string trimright [read $a0_hold]]
close $a0_hold
foreach name $hold_added {
  if {[$block findInst $name] ne "NULL"} { puts $hold_cells $name }
}
close $hold_cells
eco_figures after_
