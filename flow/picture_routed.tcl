# Routed layout picture

source [file join [file dirname [info script]] config.tcl]

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file join $BUILD 8_route.def]

set output [file normalize [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "runs"}]]
file mkdir $output
set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 700.0}]

proc draw_picture {} {
  global output resolution

  # Draw the signal wiring, without the supply grid
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution [file join $output layout_routed.png]
}

# The picture needs the viewer, which runs the procedure and closes again
gui::show draw_picture false
