# Clock repeaters on the routed layout
#
# The tree stage holds clock slew to CLOCK_SLEW_TARGET on global routes, but
# it can neither upsize nor split a buffer of the largest size that drives
# fewer than CLOCK_SPLIT_LOADS loads. An SRAM clock buffer hung on a far
# early feed is such a case: on the release run of f1bae8c the feed
# clknet_6_0_0_clk ran 160 um from a BUFx24 to clkbuf_macro_11, whose input
# read 109.5 ps at SS on sign-off's parasitics. Here each such load gets a
# repeater of its driver's size halfway along, on the extracted wires, and
# only the touched nets are routed again. A load behind a clock gate gets the
# tree's root buffer.

set block [ord::get_db_block]
set slow [lindex $CORNERS 0]

# Time the routed wires as the final extraction will
set_via_resistance
extract_parasitics -ext_model_file $RC_RULES -allow_connection_faults
write_spef [stage_path 8_clock.spef]
foreach corner $CORNERS {
  read_spef -corner $corner [stage_path 8_clock.spef]
}
set_max_transition $CLOCK_REPEATER_SLEW [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -corner $slow}

# Clock pins over the target, grouped by net; nets with many loads are left
# to the checks, since a repeater for each load would only add skew
set over {}
set over_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} { continue }
  set slash [string last / $name]
  if {$slash < 0} { continue }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { continue }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
  dict lappend over [$net getName] [list $iterm $slew]
  dict set over_nets [$net getName] $net
}

set repeaters {}
set touched {}
global_route -start_incremental -allow_congestion
foreach net_name [dict keys $over] {
  # Take the net object itself, since findNet misses escaped bus names
  set net [dict get $over_nets $net_name]
  set driver [net_driver $net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$driver eq "" || $loads >= $CLOCK_SPLIT_LOADS} {
    puts "flow: clock net $net_name ($loads loads) left over $CLOCK_REPEATER_SLEW ps"
    continue
  }
  lassign [iterm_center $driver] dx dy

  # Repeat with the driver's own buffer, or with the tree's root buffer
  # behind a clock gate
  set master [[$driver getInst] getMaster]
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
    set master [[ord::get_db] findMaster $CTS_ROOT_BUFFER]
  }
  set index 0
  foreach entry [dict get $over $net_name] {
    lassign $entry iterm slew
    lassign [iterm_center $iterm] lx ly
    set name [format "%s_rep%d" [[$driver getInst] getName] $index]
    set repeater [odb::dbInst_create $block $master $name]
    set repeater_net [odb::dbNet_create $block ${net_name}_rep$index]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $iterm disconnect
    $iterm connect $repeater_net
    $repeater setLocation [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    dict set touched $net_name $net
    dict set touched [$repeater_net getName] $repeater_net
    puts [format "flow: clock repeater %s halfway from %s to %s (%.1f ps at SS)" \
      $name [iterm_name $driver] [iterm_name $iterm] $slew]
    incr index
  }
}

# Legalize the repeaters alone, then route the touched nets again
if {[llength $repeaters]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repeaters $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental -allow_congestion
set violations 0
if {[llength $repeaters]} {
  detailed_route \
    -output_drc [stage_path 8_clock.drc.rpt] \
    -bottom_routing_layer $ROUTE_BOTTOM_LAYER \
    -top_routing_layer $ROUTE_TOP_LAYER \
    -droute_time_limit $ROUTE_TIME_LIMIT \
    -verbose 1
  if {[file exists [stage_path 8_clock.drc.rpt]]} {
    set report [open [stage_path 8_clock.drc.rpt]]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $report
  }
}
set summary [open [stage_path 8_route.summary] a]
puts $summary "clock_repeaters [llength $repeaters]"
puts $summary "clock_route_violations $violations"
close $summary
puts "flow: [llength $repeaters] clock repeaters, $violations routing violations after them"
