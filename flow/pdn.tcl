# Taps and power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_macros

# Insert taps and end caps; row pieces narrower than a tap strip are dropped
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_MASTER \
  -endcap_master $TAP_MASTER \
  -halo_width_x $HALO_X \
  -halo_width_y $HALO_Y \
  -row_min_width $MIN_STRIP

set tap_count [llength [instances_of $TAP_MASTER]]
puts "flow: $tap_count taps and end caps"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, fed from the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $M5_WIDTH -spacing $M5_SPACING -pitch $M5_PITCH -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -pitch $M6_PITCH -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $M7_WIDTH -spacing $M7_SPACING -pitch $M7_PITCH -offset $M7_OFFSET
add_pdn_stripe -grid core -layer M8 -width $M8_WIDTH -spacing $M8_SPACING -pitch $M8_PITCH -offset 8.0
add_pdn_stripe -grid core -layer M9 -width $M9_WIDTH -spacing $M9_SPACING -pitch $M9_PITCH -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts to the deck's via spacing; the default arrays are too dense
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files draw about five times the current density of the banks under two M5 straps:
# dense M6 and M7 over them keep the M5 and M6 runs short
define_pdn_grid -name queue -macro -cells $QUEUE_MACRO -voltage_domains CORE -halo [list $HALO_X $HALO_Y $HALO_X $HALO_Y]
add_pdn_stripe -grid queue -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -pitch $QUEUE_M6_PITCH -offset 1.0
add_pdn_stripe -grid queue -layer M7 -width $M7_WIDTH -spacing $M7_SPACING -pitch $QUEUE_M7_PITCH -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $HALO_X $HALO_Y $HALO_X $HALO_Y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
