# Levels of the clk tree and the clock arrival of the row registers

source [file join [file dirname [info script]] .. flow corners.tcl]
set output [expr {[info exists ::env(CLOCK_LEVELS)] ? $::env(CLOCK_LEVELS) : [stage_path clock_levels.txt]}]

# Registers at the ends of the row paths that hold repair pads most
set ROW_REGISTERS {
  u_lsu.rsp_data u_lsu.g_buffer u_array_seq.res_data u_array_seq.g_entry
  u_crossbar.result_data u_crossbar.load_data u_crossbar.opa_data u_crossbar.opb_data
}

# Read the layout and time it in the functional mode
read_def [stage_path final.def]
set ::clock_tree_built 1
read_sdc $VIEW_SDC
set_propagated_clock [all_clocks]
foreach corner $CORNERS {
  read_spef -corner $corner [stage_path final.spef]
}
lassign $CORNERS slow fast

# Walk the tree from the clock net down through buffers and clock gates,
# counting at each level the buffers, the gates and the other clock pins
set block [ord::get_db_block]
set root [$block findNet clk]
if {$root eq "NULL"} { error "clock_levels: no net clk" }
set queue [list [list $root 0]]
array set count {}
set deepest 0
set gates {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set kind [expr {[string match ICG* $master] ? "gates" : "buffers"}]
      if {$kind eq "gates"} {
        set box [$inst getBBox]
        lappend gates [list [$inst getName] $level [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]]]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$level + 1}]]
        }
      }
    } else {
      set kind sinks
    }
    if {![info exists count($level,$kind)]} { set count($level,$kind) 0 }
    incr count($level,$kind)
    set deepest [expr {max($deepest, $level)}]
  }
}

set report [open $output w]
puts $report "level buffers gates sinks"
for {set level 0} {$level <= $deepest} {incr level} {
  set row $level
  foreach kind {buffers gates sinks} {
    lappend row [expr {[info exists count($level,$kind)] ? $count($level,$kind) : 0}]
  }
  puts $report [join $row " "]
}

# Each clock gate with its level and lower left corner in um
puts $report ""
puts $report "gate level x_um y_um"
foreach gate [lsort -index 0 $gates] {
  puts $report [join $gate " "]
}

# Mean clock arrival, rising edge, at the slow corner's late and the fast
# corner's early path, for each group of row registers
proc arrivals {pins corner field} {
  set sum 0.0
  set n 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($field eq "late" ? $late : $early)}]
      incr n
    }
  }
  if {$n == 0} { error "clock_levels: no clock arrival at [llength $pins] pins" }
  return [list $n [expr {$sum / $n}]]
}

puts $report ""
puts $report "registers count slow_late_ps fast_early_ps"
foreach group $ROW_REGISTERS {
  set pins [get_pins -quiet "$group*/CLK"]
  if {![llength $pins]} { error "clock_levels: no clock pins under $group" }
  lassign [arrivals $pins $slow late] n slow_mean
  lassign [arrivals $pins $fast early] n fast_mean
  puts $report [format "%s %d %.1f %.1f" $group $n $slow_mean $fast_mean]
}
close $report
puts "clock_levels: wrote $output"
