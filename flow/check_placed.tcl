# Placed design checks

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_place
load_timing

set failures 0
set block [ord::get_db_block]

# Find endpoints that no constraint reaches
# The command returns 0 when it has found something.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]
if {!$clean} {
  puts "check: FAIL unconstrained endpoints, unclocked registers or loops (see above)"
  incr failures
} else {
  puts "check: pass every endpoint constrained and clocked"
}

# Check every macro against the core and the other macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check: FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: FAIL macro $name lies outside the core"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "check: FAIL macros $name and $other overlap"
      incr failures
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [expr {[llength $boxes] / 2}] macros checked against the core and each other"

# Check that every supply pin is on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "check: FAIL $unconnected supply pins unconnected"
  incr failures
} else {
  puts "check: pass every supply pin connected"
}

# Check each supply net of the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: FAIL grid of $net: $message"
    incr failures
  } else {
    puts "check: pass grid of $net"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placed design passes"
