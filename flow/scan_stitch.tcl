# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_global_place

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell and its net once nothing reads the net
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops into their clock domains
set domains {}
set unknown {}
foreach inst [instances_of "${SCAN_TARGET}*"] {
  if {[matches_any [$inst getName] $SCAN_EXCLUDE]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {[dict exists $SCAN_CLOCKS $root]} {
    dict lappend domains $root $inst
  } else {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown] > 0} {
  error "scan: [llength $unknown] flops on no scan clock, such as [lrange $unknown 0 4]"
}

# Order a domain's flops along a serpentine of horizontal stripes
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int([um $y] / $::SCAN_STRIPE)}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Cut each domain into chains that differ by one flop at most
set chain 0
set chains {}
foreach {clock count} $SCAN_CLOCKS {
  set flops [serpentine [dict get $domains $clock]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Keep a synchronizer's first stage off the chain end
    if {[matches_any [[lindex $members end] getName] $SCAN_SYNC]} {
      for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
        set candidate [lindex $members $k]
        if {![matches_any [$candidate getName] $SCAN_SYNC]} {
          set members [concat [lreplace $members $k $k] [list $candidate]]
          break
        }
      }
    }
    dict set chains $chain [list $clock $members]
    incr chain
  }
}
if {$chain != $SCAN_CHAINS} {
  error "scan: $chain chains built, $SCAN_CHAINS wanted"
}

# Stitch scan_in, SI to QN along the chain, and the last QN to scan_out
set report [open [stage_path 5_2_scan.chains] w]
puts $report "# chain clock length first last"
dict for {index entry} $chains {
  lassign $entry clock members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [net_of_port $scan_in]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # Feed the port buffer that synthesis put on scan_out from the chain
  # Keeping the buffer gives the port a driver of its own, and the tie that
  # held scan_out low in the netlist goes once nothing reads it.
  set port_net [net_of_port $scan_out]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied $port_net
    $scan_out disconnect
    $scan_out connect $previous
  }
  release_tie $tied

  puts $report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts [format "flow: chain %2d on %-4s %5d flops" $index $clock [llength $members]]
}
close $report

save_stage 5_2_scan
write_verilog [stage_path 5_2_scan.v]
