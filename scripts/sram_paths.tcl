# SRAM path slack against clock offset

source [file join [file dirname [info script]] .. flow corners.tcl]
set def [expr {[info exists ::env(SRAM_PATHS_DEF)] ? $::env(SRAM_PATHS_DEF) : [stage_path final.def]}]
set spef [expr {[info exists ::env(SRAM_PATHS_SPEF)] ? $::env(SRAM_PATHS_SPEF) : [stage_path final.spef]}]
set output [expr {[info exists ::env(SRAM_PATHS)] ? $::env(SRAM_PATHS) : [stage_path sram_paths.txt]}]

# Read the layout and time it in the functional mode
read_def $def
set ::clock_tree_built 1
read_sdc $VIEW_SDC
set_propagated_clock [all_clocks]
# Take sign-off's extraction of each corner where it is given
foreach corner $CORNERS {
  if {[info exists ::env(SRAM_PATHS_PARASITICS)]} {
    read_spef -corner $corner [file join $::env(SRAM_PATHS_PARASITICS) $CORNER_TAG($corner).spef]
  } else {
    read_spef -corner $corner $spef
  }
}
lassign $CORNERS slow fast

proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "sram_paths: no clk arrival at [get_full_name $pin]"
}

proc worst {paths} {
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Mean clock latency of every tenth register, clock gates left out
proc register_mean {corner} {
  set times {}
  set index 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[incr index] % 10} { continue }
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} { continue }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
    lappend times [latency $pin $corner]
  }
  if {![llength $times]} { error "sram_paths: no register timed at $corner" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set mean($slow) [register_mean $slow]
set mean($fast) [register_mean $fast]

# Worst setup at the slow corner and hold at the fast corner, into and out of each SRAM
set report [open $output w]
puts $report "macro clock_pin offset_SS_ps offset_FF_ps setup_in_SS_ps setup_out_SS_ps hold_in_FF_ps hold_out_FF_ps"
puts "sram_paths: register mean $mean($slow) ps at $slow, $mean($fast) ps at $fast"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  foreach clock_pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins $name/$clock_pin]
    set offset_slow [expr {[latency $pin $slow] - $mean($slow)}]
    set offset_fast [expr {[latency $pin $fast] - $mean($fast)}]

    # Inputs captured by this clock pin, outputs launched by it
    set inputs {}
    set outputs {}
    foreach other [get_pins -of_objects [get_cells $name]] {
      set port [get_property $other lib_pin_name]
      if {$port in $MACRO_CLOCK_PINS} { continue }
      if {[get_property $other direction] eq "input"} {
        lappend inputs $other
      } else {
        lappend outputs $other
      }
    }
    set row [list $name $clock_pin [format %.1f $offset_slow] [format %.1f $offset_fast]]
    foreach {side corner pins direction} [list max $slow $inputs to max $slow $outputs through \
                                               min $fast $inputs to min $fast $outputs through] {
      set paths [find_timing_paths -path_delay $side -corner $corner -$direction $pins -group_path_count 1]
      set slack [worst $paths]
      lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    puts $report [join $row " "]
    puts "sram_paths: [join $row { }]"
  }
}
close $report
