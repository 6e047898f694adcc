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

# Nets below a clock net through buffers alone (the ungated part of the
# tree); the SRAM buffers' own nets are left out
proc clock_buffer_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      if {[string match clkbuf_macro_* [$inst getName]]} { continue }
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
  return $nets
}

# Latency of a rising clock at a pin, midway between early and late
proc clock_arrival {pin_name clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
  if {[regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}


# Put an SRAM pin's own buffer, and the delay buffers in front of it, at a
# fixed share of the way from the feed to the pin, so that the feed and the
# own buffer split the distance and the fitted delay stays comparable
proc place_macro_chain {iterm buffer} {
  set chain [list $buffer]
  set inst $buffer
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    set previous [$driver getInst]
    if {![string match "[$buffer getName]_delay_*" [$previous getName]]} { break }
    lappend chain $previous
    set inst $previous
  }
  lassign [iterm_center $driver] x0 y0
  lassign [iterm_center $iterm] x1 y1
  set x [expr {round($x0 + $::MACRO_BUFFER_SHARE * ($x1 - $x0))}]
  set y [expr {round($y0 + $::MACRO_BUFFER_SHARE * ($y1 - $y0))}]
  foreach cell $chain {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Mean latency of the registers of a clock (every tenth), clock gates left out
proc register_mean {clock corner} {
  set times {}
  set index 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[incr index] % 10} { continue }
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} { continue }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
    set time [clock_arrival [get_full_name $pin] $clock $corner]
    if {$time ne ""} { lappend times $time }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Hang each SRAM clock pin on a buffer of its own, placed halfway between the
# pin and the nearest register leaf buffer and first fed from that buffer's
# parent net
set buffer_master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set slow [lindex $CORNERS 0]
set macro_buffers {}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 1e12
  foreach net [clock_buffer_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} { continue }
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
  lappend macro_buffers [list $iterm $buffer $root_name]
  incr index
}

# Least-squares fit of y = a + b*x + c*x*x to lists of points
proc fit_quadratic {xs ys} {
  set m {{0 0 0 0} {0 0 0 0} {0 0 0 0}}
  foreach x $xs y $ys {
    set row [list 1.0 $x [expr {$x * $x}]]
    for {set i 0} {$i < 3} {incr i} {
      for {set j 0} {$j < 3} {incr j} {
        lset m $i $j [expr {[lindex $m $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
      lset m $i 3 [expr {[lindex $m $i 3] + [lindex $row $i] * $y}]
    }
  }
  # Light ridge on the curvature term keeps few points stable
  lset m 2 2 [expr {[lindex $m 2 2] * 1.001 + 1e-9}]
  for {set i 0} {$i < 3} {incr i} {
    for {set k [expr {$i + 1}]} {$k < 3} {incr k} {
      set f [expr {[lindex $m $k $i] / [lindex $m $i $i]}]
      for {set j $i} {$j < 4} {incr j} {
        lset m $k $j [expr {[lindex $m $k $j] - $f * [lindex $m $i $j]}]
      }
    }
  }
  set c [expr {[lindex $m 2 3] / [lindex $m 2 2]}]
  set b [expr {([lindex $m 1 3] - [lindex $m 1 2] * $c) / [lindex $m 1 1]}]
  set a [expr {([lindex $m 0 3] - [lindex $m 0 1] * $b - [lindex $m 0 2] * $c) / [lindex $m 0 0]}]
  return [list $a $b $c]
}

# Then move each buffer's input, by the slow corner's timing on global
# routes, to the ungated tree net whose arrival plus the delay to the pin
# lands nearest the registers' mean. That delay is fitted against the feed's
# distance from the pin over all feeds timed so far; each pin keeps the best
# feed it was timed on. Feeds stay within 150 um, and a net takes at most two
# of these buffers, so that the tree's own slew and skew hold.
set rounds 6
set xs {}
set ys {}
set tried {}
set_global_routing_layer_adjustment $SIGNAL_LAYERS $LAYER_ADJUSTMENT
for {set round 1} {$round <= $rounds} {incr round} {
  foreach entry $macro_buffers { place_macro_chain {*}[lrange $entry 0 1] }
  detailed_placement
  load_timing
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set means {}
  set plan {}
  set loads {}
  foreach entry $macro_buffers {
    lassign $entry iterm buffer root_name
    set clock ""
    foreach candidate [all_clocks] {
      if {[clock_arrival [iterm_name $iterm] [get_name $candidate] $slow] ne ""} { set clock [get_name $candidate] }
    }
    if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock $slow] }
    set mean [dict get $means $clock]
    set pin_time [clock_arrival [iterm_name $iterm] $clock $slow]
    set feed [[$buffer findITerm A] getNet]
    set driver [net_driver $feed]
    set feed_time [clock_arrival [iterm_name $driver] $clock $slow]
    lassign [iterm_center $iterm] x y
    lassign [iterm_center $driver] dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    set offset [expr {$pin_time - $mean}]
    lappend xs $distance
    lappend ys [expr {$pin_time - $feed_time}]
    dict set tried [$buffer getName] [$feed getName] $offset
    dict incr loads [$feed getName]
    puts [format "flow: round %d %s %s %.0f um offset %.1f ps" $round [iterm_name $iterm] [$feed getName] $distance $offset]
    lappend plan [list $iterm $buffer $root_name $clock $mean]
  }
  if {$round == $rounds} { break }
  set model [fit_quadratic $xs $ys]
  lassign $model a b c
  puts [format "flow: feed to pin delay %.1f + %.3f d + %.5f d^2 ps" $a $b $c]
  set moved 0
  foreach entry $plan {
    lassign $entry iterm buffer root_name clock mean
    set root [$block findNet $root_name]
    set feed [[$buffer findITerm A] getNet]
    lassign [iterm_center $iterm] x y
    set history [dict get $tried [$buffer getName]]
    set best ""
    set best_error 1e9
    foreach net [clock_buffer_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
      if {$net ne $feed && [dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= 2} { continue }
      lassign [iterm_center $driver] dx dy
      set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > 150} { continue }
      if {[dict exists $history [$net getName]]} {
        set error [expr {abs([dict get $history [$net getName]])}]
      } elseif {$round < $rounds - 1} {
        set time [clock_arrival [iterm_name $driver] $clock $slow]
        if {$time eq ""} { continue }
        set error [expr {abs($time + $a + $b * $distance + $c * $distance * $distance - $mean)}]
      } else {
        continue
      }
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "" || $best eq $feed} { continue }
    dict incr loads [$feed getName] -1
    dict incr loads [$best getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    lassign [iterm_center [net_driver $best]] dx dy
    $buffer setLocation [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  if {!$moved} { break }
}

# A pin that no feed brings within 20 ps of the mean goes on its latest
# early feed, and delay buffers go in front of its buffer until it lands
# within 10 ps. Each round adds as many as the delay one buffer was seen to
# add at that pin calls for, and takes some off where the pin overshot.
set delay_master [[ord::get_db] findMaster $MACRO_DELAY_BUFFER]
set delayed {}
foreach entry $plan {
  lassign $entry iterm buffer root_name clock mean
  set history [dict get $tried [$buffer getName]]
  set feed [[$buffer findITerm A] getNet]
  if {abs([dict get $history [$feed getName]]) <= 20} { continue }
  set best ""
  set best_offset -1e9
  dict for {name offset} $history {
    if {$offset < 0 && $offset > $best_offset} {
      set best $name
      set best_offset $offset
    }
  }
  set measured 1
  if {$best eq ""} {
    # Take the latest feed that the fitted delay puts at least 20 ps early,
    # reaching further than the rounds above where every near feed is late
    lassign [iterm_center $iterm] x y
    set root [$block findNet $root_name]
    foreach net [clock_buffer_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
      lassign [iterm_center $driver] dx dy
      set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $MACRO_FEED_REACH_EARLY} { continue }
      set time [clock_arrival [iterm_name $driver] $clock $slow]
      if {$time eq ""} { continue }
      set offset [expr {$time + $a + $b * $distance + $c * $distance * $distance - $mean}]
      if {$offset < -20 && $offset > $best_offset} {
        set best [$net getName]
        set best_offset $offset
      }
    }
    set measured 0
  }
  if {$best eq ""} {
    puts "flow: no early feed for [iterm_name $iterm], left at [dict get $history [$feed getName]] ps"
    continue
  }
  if {$best ne [$feed getName]} {
    set net [$block findNet $best]
    lassign [iterm_center $iterm] x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [iterm_center [net_driver $net]] dx dy
    $buffer setLocation [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    $buffer setPlacementStatus PLACED
  }
  if {!$measured} { set best_offset "" }
  dict set delayed [$buffer getName] [list $iterm $buffer $clock $best_offset {} $MACRO_DELAY_STEP]
}
foreach entry $macro_buffers { place_macro_chain {*}[lrange $entry 0 1] }
set serial 0
for {set round 1} {$round <= 6 && [dict size $delayed]} {incr round} {
  set changed 0
  dict for {name state} $delayed {
    lassign $state iterm buffer clock offset cells step
    if {$offset eq ""} {
      # Time a feed chosen by the fitted delay before padding it
    } elseif {$offset < -10 && [llength $cells] < $MACRO_DELAY_MAX} {
      set count [expr {max(1, min(round(-$offset / $step), $MACRO_DELAY_MAX - [llength $cells]))}]
      for {set i 0} {$i < $count} {incr i} {
        set feed [[$buffer findITerm A] getNet]
        set delay [odb::dbInst_create $block $delay_master ${name}_delay_[incr serial]]
        set net [odb::dbNet_create $block clknet_macro_delay_$serial]
        $net setSigType CLOCK
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        [$buffer findITerm A] connect $net
        lappend cells $delay
      }
    } elseif {$offset > 10 && [llength $cells]} {
      set count [expr {max(1, min(round($offset / $step), [llength $cells]))}]
      for {set i 0} {$i < $count} {incr i} {
        set delay [lindex $cells end]
        set cells [lrange $cells 0 end-1]
        set feed [[$delay findITerm A] getNet]
        set net [[$delay findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        [$buffer findITerm A] connect $feed
      }
    } else {
      continue
    }
    dict set delayed $name [list $iterm $buffer $clock $offset $cells $step [llength [lindex $state 4]]]
    incr changed
  }
  if {!$changed} { break }
  foreach entry $macro_buffers { place_macro_chain {*}[lrange $entry 0 1] }
  detailed_placement
  load_timing
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set means {}
  dict for {name state} $delayed {
    lassign $state iterm buffer clock offset cells step before
    if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock $slow] }
    set now [expr {[clock_arrival [iterm_name $iterm] $clock $slow] - [dict get $means $clock]}]
    if {$before ne "" && [llength $cells] != $before} {
      set seen [expr {($now - $offset) / ([llength $cells] - $before)}]
      if {$seen > 5 && $seen < 60} { set step $seen }
    }
    puts [format "flow: delay round %d %s %d buffers offset %.1f ps, %.1f ps a buffer" \
      $round [iterm_name $iterm] [llength $cells] $now $step]
    dict set delayed $name [list $iterm $buffer $clock $now $cells $step]
  }
}
foreach entry $macro_buffers {
  lassign $entry iterm buffer root_name
  set parent [[$buffer findITerm A] getNet]
  puts [format "flow: %s on %s below %s" [iterm_name $iterm] [$buffer getName] [$parent getName]]
}
global_connect
repair_clock_nets
detailed_placement

# Split the loads of a clock net between its buffer and a copy of it, in two
# groups by place, each driver moved from the buffer's place towards the
# middle of its group. Both copies take the same input, so the branch keeps
# its number of stages and the skew that an extra stage would add. A net with
# few loads gains nothing (the wire moves to the input), and a net is split
# once. Returns 1 when the net was split.
proc clone_clock_buffer {inst} {
  set block [ord::get_db_block]
  set out [$inst findITerm Y]
  set net [$out getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list $iterm {*}[iterm_center $iterm]] }
  }
  if {[llength $loads] < $::CLOCK_SPLIT_LOADS || [string match *_split [$inst getName]]} { return 0 }
  # Start the two groups at the loads furthest apart, then settle them by
  # nearest centre
  set far -1
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups {{} {}}
    foreach load $loads {
      lassign $load iterm x y
      set near 0
      set best 1e12
      foreach centre $centres side {0 1} {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$d < $best} { set best $d; set near $side }
      }
      lset groups $near [concat [lindex $groups $near] [list $load]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} { return 0 }
    set centres [lmap group $groups {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
           [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }]
  }
  set name [$inst getName]
  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lindex $groups 1] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$inst getLocation] x0 y0
  foreach cell [list $inst $copy] centre $centres {
    lassign $centre x y
    $cell setLocation [expr {round($x0 + $::CLOCK_SPLIT_SHARE * ($x - $x0))}] [expr {round($y0 + $::CLOCK_SPLIT_SHARE * ($y - $y0))}]
    $cell setPlacementStatus PLACED
  }
  puts [format "flow: clock net %s split between %s and %s (%d and %d loads)" \
    [$net getName] $name [$copy getName] [llength [lindex $groups 0]] [llength [lindex $groups 1]]]
  return 1
}

# Move an SRAM pin's own buffer halfway to the pin, which halves the wire
# that it drives alone. Returns 1 when the buffer was moved.
proc move_macro_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} { return 0 }
  lassign [iterm_center [lindex $loads 0]] x y
  lassign [iterm_center [$inst findITerm Y]] bx by
  if {abs($x - $bx) + abs($y - $by) < 2 * [[ord::get_db_block] getDbUnitsPerMicron] * $::MACRO_BUFFER_NEAREST} { return 0 }
  $inst setLocation [expr {round(($x + $bx) / 2)}] [expr {round(($y + $by) / 2)}]
  $inst setPlacementStatus PLACED
  puts [format "flow: SRAM clock buffer %s moved halfway to its pin" [$inst getName]]
  return 1
}

# Upsize the clock gates and buffers whose clock sinks see more than the
# target slew at the slow corner. The resizer leaves clock nets alone, and a
# gate that drives the top of a large gated branch is the usual cause. A
# buffer already at the largest size is split in two, or, where it drives an
# SRAM pin alone, moved towards the pin.
for {set round 1} {$round <= $CLOCK_SLEW_ROUNDS} {incr round} {
  load_timing
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set_max_transition $CLOCK_SLEW_TARGET [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -corner $slow}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set slash [string last / $name]
    if {$slash < 0} { continue }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { continue }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set driver [net_driver $net]
    if {$driver ne ""} { dict set drivers [[$driver getInst] getName] 1 }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set done 0
    if {[dict exists $CLOCK_UPSIZE $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $CLOCK_UPSIZE $master]]
      set done 1
    } elseif {[string match BUF* $master] && [string match clkbuf_macro_* $name] && ![string match *_delay_* $name]} {
      set done [move_macro_buffer $inst]
    } elseif {[string match BUF* $master]} {
      set done [clone_clock_buffer $inst]
    }
    if {$done} {
      incr changed
    } else {
      puts "flow: clock driver $name ($master) left over the target"
    }
  }
  puts "flow: clock slew round $round, [dict size $drivers] drivers over $CLOCK_SLEW_TARGET ps, $changed changed"
  if {!$changed} { break }
  detailed_placement
}

# Order the scan chains along the tree's leaves
source [file join [file dirname [info script]] scan_order.tcl]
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
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT {*}$HOLD_REPAIR_OPTIONS
set_dont_use $HOLD_DELAY_CELLS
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
