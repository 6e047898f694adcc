# Layout pictures

source [file join [file dirname [info script]] config.tcl]

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file join $BUILD 5_3_place.def]

set output [file normalize [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "runs"}]]
file mkdir $output
set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 700.0}]

# Load the gcells that the global route left over capacity as markers
set overflow [odb::dbMarkerCategory_fromTR [$block getChip] "Global route overflow" \
  [file join $BUILD 6_groute.congestion.rpt]]
puts "flow: [$overflow getMarkerCount] overflowing gcells"

proc draw_pictures {} {
  global output resolution overflow

  # Draw the cell density over the macros, without the supply wiring
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
  save_image -resolution $resolution [file join $output layout_placed.png]

  # Draw the wiring estimate with the router's overflowing gcells on top
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY rebuild
  gui::select_marker_category $overflow
  save_image -resolution $resolution [file join $output layout_congestion.png]
}

# The pictures need the viewer, which runs the procedure and closes again
gui::show draw_pictures false
