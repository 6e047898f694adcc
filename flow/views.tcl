# Timing view and abstract of the block at one corner

source [file join [file dirname [info script]] config_finish.tcl]
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : [file join $BUILD views]}]
file mkdir $views

# Take the hand-off's model constraints when given
if {[info exists ::env(VIEW_SDC)]} {
  set VIEW_SDC $::env(VIEW_SDC)
}

# The hand-off adds a typical view to the two flow corners
set CORNER_TAG(typical) TT
if {![info exists CORNER_TAG($corner)]} {
  error "views: no kit corner for $corner"
}

# Read the kit at this corner alone, so that no other corner's delays mix in
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $LIBS {
  read_liberty [string map [list _SS_ _$CORNER_TAG($corner)_] $lib]
}
foreach lib $MACRO_LIBS {
  read_liberty $lib
}
read_db [file join $BUILD 9_final.odb]

# Time the routed block in its functional mode
set ::clock_tree_built 1
read_sdc $VIEW_SDC
set_propagated_clock [all_clocks]
read_spef [file join $BUILD final.spef]

write_timing_model -library_name ${DESIGN}_$corner [file join $views ${DESIGN}_$corner.lib]
if {$corner eq [lindex $CORNERS 0]} {
  write_abstract_lef [file join $views $DESIGN.lef]
}
