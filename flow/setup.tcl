# Layout session setup

source [file join [file dirname [info script]] config.tcl]

# Read the kit
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat $LIBS $MACRO_LIBS] {
  read_liberty $lib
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

# Timing at the slow corner with placement parasitics
proc load_timing {} {
  read_sdc $::SDC
  source $::PLATFORM/setRC.tcl
  set_layer_rc -layer M8 -resistance $::M8_RESISTANCE
  set_layer_rc -layer M9 -resistance $::M9_RESISTANCE
  if {[llength $::SIGNAL_WIRE_RC] == 2} {
    set_wire_rc -signal -resistance [lindex $::SIGNAL_WIRE_RC 0] -capacitance [lindex $::SIGNAL_WIRE_RC 1]
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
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
