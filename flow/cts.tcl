# Clock tree and repair after it

source [file join [file dirname [info script]] corners.tcl]
load_stage 5_3_place
load_timing

set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets before the tree is built.
# Otherwise the tree builder puts them on a macro tree of their own, clocked
# far from the registers, and hold repair pays for the difference.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach name $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "flow: [llength $macro_clocks] macro clock pins taken off for the tree"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $CTS_BUFFERS \
  -root_buf $CTS_ROOT_BUFFER \
  -max_skew $CTS_MAX_SKEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -no_inverters

# Nets below a clock net through buffers alone, with the registers' leaf
# nets (those with a load that is not a buffer) marked
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Hang each SRAM clock pin on a buffer of its own, driven from the same net
# as the nearest register leaf buffer and placed halfway to the pin, so that
# the SRAM is clocked with the registers around it
set buffer_master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
# Drivers of those nets get a stronger buffer for the added loads.
set parent_master [[ord::get_db] findMaster $MACRO_PARENT_BUFFER]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    lassign [iterm_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below $root_name for [[$iterm getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  lassign [iterm_center $best] bx by
  $buffer setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set parent_driver [[net_driver $parent] getInst]
  if {[[$parent_driver getMaster] getName] ne $MACRO_PARENT_BUFFER} {
    $parent_driver swapMaster $parent_master
  }
  puts [format "flow: %s/%s on %s below %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName]]
  incr index
}
global_connect
repair_clock_nets
detailed_placement

# Read the constraints again, now that budgets can count from the tree
estimate_parasitics -placement
load_timing
report_clock_skew -digits 1

# Repair setup, then hold at both corners; new cells of the hold pass are
# listed for the hold-buffer area check
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
set hold_cells [open [stage_path 7_cts.hold_cells] w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { puts $hold_cells [$inst getName] }
}
close $hold_cells
detailed_placement
check_placement

# Report the tree and slack
estimate_parasitics -placement
file delete [stage_path 7_cts.summary]
foreach corner $CORNERS {
  report_clock_skew -corner $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path 7_cts.checks]
report_checks -path_delay max -group_path_count 10 > [stage_path 7_cts.paths]
report_checks -path_delay min -group_path_count 10 -corner fast >> [stage_path 7_cts.paths]
timing_summary 7_cts

save_stage 7_cts
