# Clock figures of the final layout

source [file join [file dirname [info script]] .. flow corners.tcl]
set def [expr {[info exists ::env(CLOCK_REPORT_DEF)] ? $::env(CLOCK_REPORT_DEF) : [stage_path final.def]}]
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : [stage_path final.spef]}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : [stage_path clock_report.txt]}]

# Read the layout and time it in the functional mode
read_def $def
set ::clock_tree_built 1
read_sdc $VIEW_SDC
set_propagated_clock [all_clocks]
# Take sign-off's extraction of each corner where it is given
foreach corner $CORNERS {
  if {[info exists ::env(CLOCK_REPORT_PARASITICS)]} {
    read_spef -corner $corner [file join $::env(CLOCK_REPORT_PARASITICS) $CORNER_TAG($corner).spef]
  } else {
    read_spef -corner $corner $spef
  }
}

# Latency of a rising clock at a pin, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner -digits 2 $pin]
  if {![regexp {\^ +([0-9.]+):([0-9.]+) +v +([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "clock_report: cannot read the slew of [get_full_name $pin] from '$text'"
  }
  return [expr {max($rise_max, $fall_max)}]
}

set report [open $output w]
proc figure {args} {
  puts $::report [join $args " "]
  puts "clock_report: [join $args { }]"
}

# Clock pins of the SRAMs
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach name $MACRO_CLOCK_PINS {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
    }
  }
}

# Registers and SRAMs of each clock, with the pins of clock gates left out
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin $macro_pins {
    if {[latency $pin $name [lindex $CORNERS 0]] ne ""} { lappend macros $pin }
  }
  set macro_names [lmap pin $macro_pins { get_full_name $pin }]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $pin] in $macro_names} {
      continue
    } elseif {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    } else {
      lappend registers $pin
    }
  }
  figure $name all period_ps [get_property $clock period]
  figure $name all registers [llength $registers]
  figure $name all macro_pins [llength $macros]
  foreach corner $CORNERS {
    set times {}
    set worst_slew 0.0
    foreach pin $registers {
      set time [latency $pin $name $corner]
      if {$time eq ""} { continue }
      lappend times $time
      set worst_slew [expr {max($worst_slew, [clock_pin_slew $pin $corner])}]
    }
    if {![llength $times]} {
      figure $name $corner timed_registers 0
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure $name $corner timed_registers [llength $times]
    figure $name $corner latency_min_ps [format %.1f $low]
    figure $name $corner latency_mean_ps [format %.1f $mean]
    figure $name $corner latency_max_ps [format %.1f $high]
    figure $name $corner skew_ps [format %.1f [expr {$high - $low}]]
    figure $name $corner spread_ps [format %.1f [expr {max($high - $mean, $mean - $low)}]]
    set offset 0.0
    foreach pin $macros {
      set time [latency $pin $name $corner]
      if {$time eq ""} {
        figure $name $corner untimed_macro_pin [get_full_name $pin]
        continue
      }
      set offset [expr {max($offset, abs($time - $mean))}]
      set worst_slew [expr {max($worst_slew, [clock_pin_slew $pin $corner])}]
    }
    figure $name $corner macro_offset_ps [format %.1f $offset]
    figure $name $corner clock_slew_ps [format %.1f $worst_slew]
  }
}

# Largest slew on any pin of a clock net: buffers, clock gates, registers and SRAMs
set clock_net_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_net_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach corner $CORNERS {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $clock_net_pins {
    set slew [clock_pin_slew $pin $corner]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure design $corner clock_net_pins [llength $clock_net_pins]
  figure design $corner clock_net_slew_ps [format %.1f $worst_slew]
  figure design $corner clock_net_slew_pin $worst_pin
}

# Slack of the functional mode
foreach corner $CORNERS {
  figure design $corner setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]
  figure design $corner setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]
  figure design $corner hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]
  figure design $corner hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]
}
close $report
