# Port buffers, and planned repeaters on the 512-bit rows and the bank selects
#
# The stage buffers every port. With ROW_PLAN set it then plans the rows:
# the write-data gate of each bank input moves to its pin, so that the row
# and the bank's enables fan out to the banks rather than each bank pin
# reaching back into the spine. Every net with an end on a row register, a
# bank pin, a 512-bit port or a moved gate then gets a repeater tree: a
# spanning tree of its pins, cut bottom-up wherever a segment's wire and pins
# exceed the pitch that scripts/repeater_pitch.py derives (Floorplan guide,
# section Row repeaters). The repeaters and the segments between them are
# kept from later repair, except the segments into a row register's data pin
# or a port, where hold repair and port buffering must stay free.

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_2_scan
load_timing

set block [ord::get_db_block]
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
estimate_parasitics -placement

# The ports are buffered first, so that the trees start and end at the port
# buffers, which sign-off asks for on each port that switches
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# Buffer the inputs that port buffering left out
# It skips inputs that the constraints hold constant (test_mode), and it
# left arr_res_valid, which feeds a clock gate's enable, without one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $PORT_BUFFER -net [$net getName] -buffer_name ${name}_port -net_name ${name}_buffered
  puts "flow: input buffer added on [$bterm getName]"
}

# Keep the port buffers through later repair
# Setup repair after the tree removed the buffer of arr_res_valid, whose
# path into a clock gate's enable is short of slack.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $iterms] != 1} {
    continue
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "flow: $kept port buffers kept from later repair"

set repeater_master [[ord::get_db] findMaster $ROW_REPEATER]
if {$repeater_master eq "NULL"} { error "rows: no cell $ROW_REPEATER" }

# Macro boxes with their halos, in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $HALO_X}] [expr {[um [$box yMin]] - $HALO_Y}] \
    [expr {[um [$box xMax]] + $HALO_X}] [expr {[um [$box yMax]] + $HALO_Y}]]
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

# A point off the macros: moved sideways to the nearer edge of a macro's halo
proc off_macros {x y} {
  set box [inside_macro $x $y]
  if {$box eq ""} { return [list $x $y] }
  lassign $box x0 y0 x1 y1
  set x [expr {$x - $x0 < $x1 - $x ? $x0 - 0.5 : $x1 + 0.5}]
  return [list $x $y]
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Point at a distance along the L-shaped route from a to b; the route bends
# where its corner stays off the macros
proc along {a b distance} {
  lassign $a ax ay
  lassign $b bx by
  set horizontal_first [expr {[inside_macro $bx $ay] eq ""}]
  set legs [expr {$horizontal_first ? [list [list $bx $ay] $b] : [list [list $ax $by] $b]}]
  set here $a
  foreach corner $legs {
    set leg [manhattan $here $corner]
    if {$distance <= $leg} {
      lassign $here hx hy
      lassign $corner cx cy
      set share [expr {$leg > 0 ? $distance / $leg : 0}]
      return [list [expr {$hx + $share * ($cx - $hx)}] [expr {$hy + $share * ($cy - $hy)}]]
    }
    set distance [expr {$distance - $leg}]
    set here $corner
  }
  return $b
}

proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} { $inst setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  if {$kept} { $inst setDoNotTouch 1 }
}

# A buffer or inverter that the timing-driven placer put in
proc placer_buffer {inst} {
  return [expr {[regexp {^rebuffer\d+$} [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
                && ![$inst isDoNotTouch]}]
}

# Loads behind a net through the placer's buffers, with their inverter
# parity, and the buffers passed
proc placer_tree {net} {
  set sinks {}
  set buffers {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry here parity
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[placer_buffer $inst]} {
        lappend buffers $inst
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
    foreach bterm [$here getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend sinks [list $bterm $parity] }
    }
  }
  return [list $sinks $buffers]
}

# Without the plan the stage only buffers the ports
if {!$ROW_PLAN} {
  puts "flow: rows not planned (ROW_PLAN 0)"
  set report [open [stage_path 5_3_rows.summary] w]
  puts $report "planned_nets 0"
  close $report
  detailed_placement
  check_placement
  save_stage 5_3_rows
  exit 0
}

# Take the placer's repair buffers off the nets that get planned trees
# The timing-driven placer buffers nets while the cells still spread, and on
# these nets its trees wander: one bank write path of the 1.0 layout had six
# buffers in series on a 48 um net. A tree of the placer's buffers and
# inverter pairs is removed whole, and its loads go back on the net that
# drives it, if every load sits behind an even number of inverters.
proc plain_end {term} {
  if {[string match *dbBTerm* $term]} { return [regexp $::ROW_PORTS [$term getName]] }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master getName] eq $::BANK_MACRO} {
    return [expr {[regexp $::BANK_ROW_PINS $pin] || [regexp $::BANK_SELECT_PINS $pin]}]
  }
  if {[regexp {^(DFF|SDF)} [$master getName]] && $pin ni {CLK SI SE}} {
    return [expr {[regexp $::ROW_REGISTERS [$inst getName]] || [regexp $::SELECT_REGISTERS [$inst getName]]}]
  }
  return 0
}

# The gates whose loads, through the placer's buffers, are all bank write pins
set write_gates {}
foreach inst [$block getInsts] {
  if {[placer_buffer $inst] || [[$inst getMaster] isBlock]} { continue }
  if {[regexp {^(DFF|SDF|BUF|INV|TIE)} [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    lassign [placer_tree [$iterm getNet]] sinks buffers
    set all [expr {[llength $sinks] > 0}]
    foreach sink $sinks {
      set term [lindex $sink 0]
      if {[string match *dbBTerm* $term] || [[[$term getInst] getMaster] getName] ne $BANK_MACRO
          || ![regexp $BANK_ROW_INPUTS [[$term getMTerm] getName]]} {
        set all 0
        break
      }
    }
    if {$all} { dict set write_gates [$inst getName] 1 }
  }
}

set unbuffered 0
set removed 0
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [placer_buffer [$driver getInst]]} { continue }
  lappend roots $net
}
foreach net $roots {
  lassign [placer_tree $net] sinks buffers
  if {[llength $buffers] == 0} { continue }
  set planned 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && ([plain_end $driver] || [dict exists $write_gates [[$driver getInst] getName]])} { set planned 1 }
  foreach bterm [$net getBTerms] {
    if {[plain_end $bterm]} { set planned 1 }
  }
  set odd 0
  foreach sink $sinks {
    lassign $sink term parity
    if {$parity} { set odd 1 }
    if {[plain_end $term]} { set planned 1 }
    if {![string match *dbBTerm* $term] && [dict exists $write_gates [[$term getInst] getName]]} { set planned 1 }
  }
  if {!$planned || $odd} { continue }
  foreach sink $sinks {
    set term [lindex $sink 0]
    if {[string match *dbBTerm* $term]} {
      $term disconnect
      $term connect $net
    } else {
      move_iterm $term $net
    }
  }
  set outputs {}
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend outputs $output }
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr unbuffered
  incr removed [llength $buffers]
}
puts "flow: rows removed $removed of the placer's buffers from $unbuffered nets"

# Move each bank input's write-data gate to the middle of the bank pins that
# it drives (one pair shares a write row, so a gate drives both banks'
# pins), on the channel side of the macros
set moved {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} { continue }
  set gate ""
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq $BANK_MACRO && [regexp $BANK_ROW_INPUTS [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    } else {
      set pins {}
      break
    }
  }
  if {$gate eq "" || [llength $pins] == 0 || [$gate isDoNotTouch]} { continue }
  if {[regexp {^(DFF|SDF|BUF|INV|TIE)} [[$gate getMaster] getName]]} { continue }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set macro [[lindex $pins 0] getInst]
  set center_x [um [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]]
  set x [expr {$x > $center_x ? $x + $HALO_X + 0.5 : $x - $HALO_X - 0.5 - [um [[$gate getMaster] getWidth]]}]
  $gate setLocation [dbu $x] [dbu [snap_down $y 0.27]]
  $gate setPlacementStatus PLACED
  dict set moved [$gate getName] 1
}
puts "flow: rows moved [dict size $moved] write-data gates to their bank pins"

# Pins that make a net a row or a select
proc row_end {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $::BANK_MACRO} {
    if {[regexp $::BANK_ROW_PINS $pin]} { return row }
    if {[regexp $::BANK_SELECT_PINS $pin]} { return select }
    return ""
  }
  if {[dict exists $::moved [$inst getName]]} { return moved }
  if {[regexp {^(DFF|SDF)} [$master getName]] && $pin ni {CLK SI SE}} {
    if {[regexp $::ROW_REGISTERS [$inst getName]]} { return row }
    if {[regexp $::SELECT_REGISTERS [$inst getName]]} { return select }
  }
  return ""
}

# A load that serves shift paths alone: a buffer whose loads, through more
# buffers, are only SI pins and scan_out ports. The scan order after the
# clock tree stitches these anew, so they are not planned.
proc shift_only {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { continue }
    if {![shift_only [$iterm getInst]]} { return 0 }
  }
  return 1
}

# Plan one net: returns the number of repeaters inserted
set serial 0
set kept_nets 0
proc plan_net {net} {
  set driver ""
  set loads {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list bterm $bterm [bterm_xy $bterm]]
    } else {
      lappend loads [list bterm $bterm [bterm_xy $bterm]]
    }
    if {[regexp $::ROW_PORTS [$bterm getName]]} { dict set kinds row 1 }
  }
  foreach iterm [$net getITerms] {
    set kind [row_end $iterm]
    if {$kind ne ""} { dict set kinds $kind 1 }
    if {[$iterm isOutputSignal]} {
      set driver [list iterm $iterm [iterm_xy $iterm]]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE} && ![shift_only [$iterm getInst]]} {
      lappend loads [list iterm $iterm [iterm_xy $iterm]]
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [dict size $kinds] == 0} { return 0 }

  # Spanning tree over the pins, rooted at the driver (Prim, Manhattan)
  set points [concat [list $driver] $loads]
  set count [llength $points]
  set parent [lrepeat $count -1]
  set best [lrepeat $count 1e18]
  set done [lrepeat $count 0]
  lset best 0 0
  set order {}
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} { set pick $i }
    }
    lset done $pick 1
    lappend order $pick
    set here [lindex $points $pick 2]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} { continue }
      set distance [manhattan $here [lindex $points $i 2]]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
        lset parent $i $pick
      }
    }
  }
  set total 0.0
  for {set i 1} {$i < $count} {incr i} { set total [expr {$total + [lindex $best $i]}] }
  if {$total <= $::ROW_PITCH && $total * $::ROW_WIRE_CAP + $::ROW_PIN_LOAD * [llength $loads] <= $::ROW_SEGMENT_LOAD} {
    return 0
  }

  # Cut bottom-up: each node carries the wire (um) and load (fF) below it
  # that no repeater drives yet, and the items (loads and repeaters) on that
  # segment. A segment holds at most the pitch of wire and the segment load.
  set children [lrepeat $count {}]
  for {set i 1} {$i < $count} {incr i} {
    set p [lindex $parent $i]
    lset children $p [concat [lindex $children $p] $i]
  }
  set c_w $::ROW_WIRE_CAP
  set pitch $::ROW_PITCH
  set most $::ROW_SEGMENT_LOAD
  set pin $::ROW_PIN_LOAD
  set repeaters {}
  set wire_below [lrepeat $count 0.0]
  set load_below [lrepeat $count 0.0]
  set items [lrepeat $count {}]
  foreach node [lreverse $order] {
    set xy [lindex $points $node 2]
    set wire 0.0
    set load [expr {$node == 0 ? 0.0 : $pin}]
    set open [expr {$node == 0 ? {} : [list [list load $node]]}]
    set branches {}
    foreach child [lindex $children $node] {
      # Walk up the edge from the child, cutting it where a budget runs out
      set child_xy [lindex $points $child 2]
      set edge [manhattan $xy $child_xy]
      set carried_wire [lindex $wire_below $child]
      set carried_load [lindex $load_below $child]
      set carried_items [lindex $items $child]
      set walked 0.0
      while {1} {
        set left [expr {$edge - $walked}]
        set room [expr {min($pitch - $carried_wire, ($most - $carried_load) / $c_w)}]
        if {$left <= $room} { break }
        # A cut that falls on a macro moves back towards the child, to the
        # macro's halo; with no room before the macro, it goes past it
        set target [expr {$walked + max(0.0, $room)}]
        set cut $target
        while {$cut > $walked + 0.5 && [inside_macro {*}[along $child_xy $xy $cut]] ne ""} {
          set cut [expr {$cut - 0.5}]
        }
        if {[inside_macro {*}[along $child_xy $xy $cut]] ne ""} {
          set cut $target
          while {$cut < $edge && [inside_macro {*}[along $child_xy $xy $cut]] ne ""} {
            set cut [expr {$cut + 0.5}]
          }
        }
        set carried_wire [expr {$carried_wire + $cut - $walked}]
        set walked $cut
        set at [off_macros {*}[along $child_xy $xy $walked]]
        lappend repeaters [list $at $carried_items]
        set carried_items [list [list repeater [expr {[llength $repeaters] - 1}]]]
        set carried_wire 0.0
        set carried_load $pin
      }
      set left [expr {$edge - $walked}]
      lappend branches [list [expr {$carried_load + $c_w * $left}] [expr {$carried_wire + $left}] $carried_items]
    }
    # Too much below one node: the heaviest branches get a repeater at the node
    set branches [lsort -real -decreasing -index 0 $branches]
    set sum_load $load
    set sum_wire 0.0
    foreach branch $branches {
      set sum_load [expr {$sum_load + [lindex $branch 0]}]
      set sum_wire [expr {$sum_wire + [lindex $branch 1]}]
    }
    foreach branch $branches {
      lassign $branch branch_load branch_wire branch_items
      if {($sum_load > $most || $sum_wire > $pitch) && $branch_load > $pin} {
        lappend repeaters [list [off_macros {*}$xy] $branch_items]
        set sum_load [expr {$sum_load - $branch_load + $pin}]
        set sum_wire [expr {$sum_wire - $branch_wire}]
        set load [expr {$load + $pin}]
        lappend open [list repeater [expr {[llength $repeaters] - 1}]]
      } else {
        set load [expr {$load + $branch_load}]
        set wire [expr {$wire + $branch_wire}]
        set open [concat $open $branch_items]
      }
    }
    lset wire_below $node $wire
    lset load_below $node $load
    lset items $node $open
  }
  if {[llength $repeaters] == 0} { return 0 }

  # Build the tree: each repeater's input joins the net it hangs on, its
  # output drives its segment. Repeaters were listed below their parents.
  # A net into the moved gates that reaches many of them enables a bank; one
  # that reaches a few carries a write row to the banks
  set enable [expr {[dict exists $kinds moved] && ![dict exists $kinds row] && [llength $loads] >= $::SELECT_MIN_LOADS}]
  set prefix [expr {[dict exists $kinds select] || $enable ? "sel_rep" : "row_rep"}]
  set block [ord::get_db_block]
  set made {}
  foreach repeater $repeaters {
    lassign $repeater at segment
    set name "${prefix}_$::serial"
    set inst [odb::dbInst_create $block $::repeater_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm Y] connect $output
    lassign $at x y
    $inst setLocation [dbu $x] [dbu [snap_down $y 0.27]]
    $inst setPlacementStatus PLACED
    incr ::serial
    lappend made [list $inst $output $segment]
  }
  foreach entry $made {
    lassign $entry inst output segment
    set to_register_or_port 0
    foreach item $segment {
      lassign $item kind index
      if {$kind eq "repeater"} {
        [[lindex $made $index 0] findITerm A] connect $output
        continue
      }
      lassign [lindex $points $index] type term
      if {$type eq "bterm"} {
        set to_register_or_port 1
        $term disconnect
        $term connect $output
        continue
      }
      if {[[$term getMTerm] getName] eq "D" && [row_end $term] eq "row"} { set to_register_or_port 1 }
      move_iterm $term $output
    }
    if {!$to_register_or_port} {
      $output setDoNotTouch 1
      incr ::kept_nets
    }
  }
  foreach entry $made {
    set input [[lindex $entry 0] findITerm A]
    if {[$input getNet] eq "NULL"} { $input connect $net }
    [lindex $entry 0] setDoNotTouch 1
  }
  return [llength $made]
}

# Plan every row and select net
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2 || $pins > $ROW_MAX_PINS} { continue }
  lappend nets $net
}
set planned 0
set inserted 0
foreach net $nets {
  set made [plan_net $net]
  if {$made > 0} {
    incr planned
    incr inserted $made
  }
}
puts "flow: rows planned $planned nets with $inserted repeaters, $kept_nets segments kept from repair"
set report [open [stage_path 5_3_rows.summary] w]
puts $report "moved_gates [dict size $moved]"
puts $report "planned_nets $planned"
puts $report "repeaters $inserted"
puts $report "kept_segments $kept_nets"
close $report

detailed_placement
check_placement
save_stage 5_3_rows
