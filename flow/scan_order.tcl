# Scan order along the clock tree's leaves
#
# Sourced by the clock-tree stage once the tree is built and before repair.
# Each domain's flops are grouped by the leaf net of their clock, the leaves
# are put in a short tour and the flops of a leaf follow each other, so that
# a shift path crosses to another leaf only where the tour does. The domain
# is then cut into chains of equal length, as the placement stitch cut it.
# Buffers that served the old shift paths alone are removed; repair after
# this step buffers the new ones.

set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy tour through keyed points from a start point; returns the keys
proc scan_tour {points start} {
  set left $points
  set here $start
  set order {}
  while {[dict size $left] > 0} {
    set best ""
    set best_distance -1
    dict for {key point} $left {
      set distance [scan_distance $here $point]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend order $best
    set here [dict get $left $best]
    dict unset left $best
  }
  return $order
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Flops of each domain, in the order of the placement stitch
set chain_file [stage_path 5_2_scan.chains]
set domain_flops {}
set report [open $chain_file]
set clock ""
foreach line [split [read $report] \n] {
  if {[regexp {^(\d+) (\S+) \d+ } $line -> index clock]} { continue }
  if {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan order: flop $name of $chain_file is not in the design" }
    dict lappend domain_flops $clock $inst
  }
}
close $report

# Ports and their buffers at both ends of each chain
set chain_in {}
set chain_out {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  dict set chain_in $index $head
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [scan_driver $port_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan order: scan_out\[$index\] has no port buffer"
  }
  dict set chain_out $index [[$driver getInst] findITerm A]
}

# Take every SI off its net, with the buffers that served shift paths alone
set removed 0
set shift_nets {}
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} { dict set shift_nets [$net getName] $net }
    $si disconnect
  }
}
# The scan_out buffers are kept from repair; they are freed while their
# inputs move and kept again after
dict for {index iterm} $chain_out {
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set shift_nets [$net getName] $net }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name net} $shift_nets {
    set driver [scan_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "")}]
    if {$loads > 0 || [llength [$net getBTerms]] > 0} { continue }
    dict unset shift_nets $name
    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer ne "" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]
        && (![$buffer isDoNotTouch] || [regexp {^(row|sel)_rep_} [$buffer getName]])} {
      $buffer setDoNotTouch 0
      set input [[$buffer findITerm A] getNet]
      # A planned row segment may feed such a buffer, or be its output; the
      # segments are freed for the removal, and the input is kept again after
      set kept [expr {$input ne "NULL" && [$input isDoNotTouch]}]
      if {$kept} { $input setDoNotTouch 0 }
      $net setDoNotTouch 0
      odb::dbInst_destroy $buffer
      if {$kept} { $input setDoNotTouch 1 }
      incr removed
      if {$input ne "NULL"} { dict set shift_nets [$input getName] $input }
      set changed 1
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "flow: scan order removed $removed buffers of the placement's shift paths"

# Order each domain along its leaves and cut it into chains
set chain 0
set chains {}
set new_report [open [stage_path scan_chains.txt] w]
puts $new_report "# chain clock length first last"
foreach {clock count} $SCAN_CLOCKS {
  set leaves {}
  foreach inst [dict get $domain_flops $clock] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centers {}
  dict for {leaf insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [scan_center $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    dict set centers $leaf [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }

  # Start at the leaf nearest the scan ports on the north edge, west end
  set start [list 0 [[$block getDieArea] yMax]]
  set flops {}
  set here $start
  foreach leaf [scan_tour $centers $start] {
    set points {}
    foreach inst [dict get $leaves $leaf] { dict set points $inst [scan_center $inst] }
    foreach inst [scan_tour $points $here] {
      lappend flops $inst
      set here [dict get $points $inst]
    }
  }

  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Keep a synchronizer's first stage off the chain end
    if {[scan_matches [[lindex $members end] getName] $SCAN_SYNC]} {
      for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
        set candidate [lindex $members $k]
        if {![scan_matches [$candidate getName] $SCAN_SYNC]} {
          set members [concat [lreplace $members $k $k] [list $candidate]]
          break
        }
      }
    }

    # Stitch scan_in, SI to QN along the chain, and the last QN to scan_out
    set previous [dict get $chain_in $chain]
    set previous_leaf ""
    set crossings 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
      set previous_leaf $leaf
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }
    set output [dict get $chain_out $chain]
    $output connect $previous
    [$output getInst] setDoNotTouch 1

    puts $new_report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    foreach inst $members {
      puts $new_report "  [$inst getName]"
    }
    puts [format "flow: chain %2d on %-4s %5d flops, %4d leaf crossings" $chain $clock [llength $members] $crossings]
    incr chain
  }
}
close $new_report
if {$chain != $SCAN_CHAINS} {
  error "scan order: $chain chains built, $SCAN_CHAINS wanted"
}
