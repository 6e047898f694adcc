# Mode constraints for hand-off

source [file join [file dirname [info script]] config_finish.tcl]
set mode_sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set model_out [expr {[info exists ::env(HANDOFF_MODEL_OUT)] ? $::env(HANDOFF_MODEL_OUT) : ""}]

# Read the kit at the slow corner
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat $LIBS $MACRO_LIBS] {
  read_liberty $lib
}
read_db [file join $BUILD 9_final.odb]

# Read the parasitics first, so that the port budgets count from the extracted tree
read_spef [file join $BUILD final.spef]
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write the mode flat, with every budget and list resolved on this layout
file mkdir [file dirname $out]
write_sdc -no_timestamp $out
puts "handoff: $mode_sdc written flat to $out"

# Write the model constraints without a driving cell on the clock ports.
# A timing-model writer may add the clock port's driving cell to every arc of
# the model, and the top level times its own clock driver.
if {$model_out ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set flat [open $out]
  set model [open $model_out w]
  set dropped 0
  foreach line [split [string trimright [read $flat] \n] \n] {
    if {[string match "set_driving_cell *" $line]} {
      if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names]} {
        error "handoff: cannot read the ports of: $line"
      }
      set clocked 0
      foreach name $names {
        if {$name in $clock_ports} {
          incr clocked
        }
      }
      if {$clocked > 0 && $clocked == [llength $names]} {
        incr dropped
        continue
      }
      if {$clocked > 0} {
        error "handoff: a driving cell names clock ports among others: $line"
      }
    }
    puts $model $line
  }
  close $flat
  close $model
  puts "handoff: model constraints $model_out, driving cells of $dropped clock ports left out ([join $clock_ports { }])"
}
