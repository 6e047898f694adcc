# Two-corner session setup

source [file join [file dirname [info script]] config_finish.tcl]

# Read the kit at the slow and fast corners
define_corners {*}$CORNERS
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach corner $CORNERS {
  foreach lib $LIBS {
    read_liberty -corner $corner [string map [list _SS_ _$CORNER_TAG($corner)_] $lib]
  }
  foreach lib $MACRO_LIBS {
    read_liberty -corner $corner $lib
  }
}

proc stage_path {name} {
  return [file join $::BUILD $name]
}

proc load_stage {name} {
  puts "flow: loading [stage_path $name.odb]"
  read_db [stage_path $name.odb]
}

proc save_stage {name} {
  file mkdir $::BUILD
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
  puts "flow: saved [stage_path $name.odb] and $name.def"
}

# Stages on global routes set this, and then take the layout tool's estimate
# hook where it gives one (tools/README.rst)
set ROUTED_ESTIMATES 0

# Read the constraints with the tree built, so that port budgets count from
# the registers' mean clock arrival
proc load_timing {} {
  set ::clock_tree_built 1
  read_sdc $::SDC
  set_propagated_clock [all_clocks]
  source $::PLATFORM/setRC.tcl
  set_layer_rc -layer M8 -resistance $::M8_RESISTANCE
  set_layer_rc -layer M9 -resistance $::M9_RESISTANCE
  if {[llength $::SIGNAL_WIRE_RC] == 2} {
    set_wire_rc -signal -resistance [lindex $::SIGNAL_WIRE_RC 0] -capacitance [lindex $::SIGNAL_WIRE_RC 1]
  }
  set_wire_rc -clock -layer $::CTS_WIRE_LAYER
  if {$::ROUTED_ESTIMATES && [info exists ::env(FLOW_ESTIMATE_HOOK)]} {
    source $::env(FLOW_ESTIMATE_HOOK)
  }
}

# Give the cut layers the kit's via resistance before extraction. The
# technology LEF has none, so extraction would leave the vias out.
proc set_via_resistance {} {
  foreach {layer ohms} $::VIA_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Centre of a pin's shapes, a net's driving pin, and a pin's full name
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

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Write worst and total slack of setup and hold at each corner
proc timing_summary {stage {step ""}} {
  set summary [open [stage_path $stage.summary] a]
  foreach corner $::CORNERS {
    foreach {check side} {setup max hold min} {
      set wns [worst_slack -$side -corner $corner]
      set tns [total_negative_slack -$side -corner $corner]
      foreach {key value} [list ${step}${check}_wns_${corner}_ps $wns ${step}${check}_tns_${corner}_ps $tns] {
        puts $summary [format "%s %.1f" $key $value]
        puts [format "flow: %-24s %.1f" $key $value]
      }
    }
  }
  close $summary
}
