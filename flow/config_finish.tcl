# Layout settings after placement

source [file join [file dirname [info script]] config.tcl]

# Corners
# The SRAM views are typical only and serve both corners, derated in the SDC.
set CORNERS {slow fast}
set CORNER_TAG(slow) SS
set CORNER_TAG(fast) FF
set RC_RULES $PLATFORM/rcx_patterns.rules
# Via resistance in ohms, as the kit's wire estimates take it
set VIA_RESISTANCE {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Clock tree
# Estimate clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um average.
set CTS_WIRE_LAYER M5
# BUFx8 serves the leaf clusters that BUFx12 would oversize. With BUFx12
# alone, the tree's buffers took 361 um2 of cell area.
set CTS_BUFFERS {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CTS_MAX_SKEW 25
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40
set MACRO_CLOCK_PINS {clk rclk wclk}
set MACRO_CLOCK_BUFFER BUFx12_ASAP7_75t_L
# Delay element in front of an SRAM clock buffer whose feed comes early
set MACRO_DELAY_BUFFER BUFx2_ASAP7_75t_L
# First guess of one delay buffer's delay at the slow corner, and the most
# that one SRAM clock pin takes
set MACRO_DELAY_STEP 17.0
set MACRO_DELAY_MAX 12
# Reach of an early feed for an SRAM pin whose near feeds all come late
set MACRO_FEED_REACH_EARLY 300
# Share of the way from the feed to the SRAM pin at which the pin's buffers
# stand. At 0.7 the feed's long wire gave the first delay buffer 115 ps of
# slew, so they stand halfway.
set MACRO_BUFFER_SHARE 0.5

# Clock slew at the slow corner on global routes, held below the 90 ps
# limit for the difference that detailed routing and extraction make, and
# the next size of each clock driver
set CLOCK_SLEW_TARGET 78
# Rounds of upsizing, splitting and moving; an SRAM pin's own buffer comes no
# nearer its pin than this (um)
set CLOCK_SLEW_ROUNDS 6
set MACRO_BUFFER_NEAREST 10
# A clock buffer at the largest size is split where it drives at least this
# many loads; each copy moves this share of the way to its group's middle
set CLOCK_SPLIT_LOADS 4
set CLOCK_SPLIT_SHARE 0.5
set CLOCK_UPSIZE {
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
# Clock slew at the slow corner on the routed, extracted wires, above which
# a net of few loads gets a repeater in the final stage: 90 ps less the 8%
# that the B0 ECO keeps for the difference between this extraction and
# sign-off's, rounded down
set CLOCK_REPEATER_SLEW 80

# Repair after the tree
set CTS_SETUP_MARGIN 0
# Hold is repaired at both corners after the tree, and again on the global
# routes at ROUTE_HOLD_MARGIN. Each repair pads only the endpoints under its
# margin, and the tree's margin keeps 2 ps over routing's.
set HOLD_MARGIN 7
set HOLD_BUFFER_PERCENT 10
# Hold repair alone may also take the kit's delay cells, which DONT_USE bars
# with the other fractional-drive cells. HB1xp67 is four fifths of a BUFx2,
# and HB4xp67 gives about 38 ps at the fast corner into a light load.
set HOLD_DELAY_CELLS {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Routing
set ROUTE_BOTTOM_LAYER M2
set ROUTE_TOP_LAYER M7
set ANTENNA_MARGIN 10
# Stop detailed routing after 25 minutes and keep what it has, so that a
# congested database still reaches the final stage.
set ROUTE_TIME_LIMIT 1500
set ROUTE_HOLD_MARGIN 5
# Hold margin of the final stage's repair, on OpenROAD's extraction of the
# routed layout
set FINAL_HOLD_MARGIN 5

# Fill
# Fill after routing uses empty fillers only, because decap cells carry M1
# that can break spacing to the router's wires. Each gap takes the fillers of
# its neighbours' threshold voltage, so all three are listed.
set FILL_CELLS {}
foreach vt {L R SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set FINAL_REMOVE_CELLS [concat $FILL_CELLS $TAP_MASTER]

# Scan crossings between clock leaves take hold buffers; a lockup latch
# would pay where their area exceeds the latch's (runs/cell_growth.rst)
set SCAN_LOCKUP_LATCH DLLx1_ASAP7_75t_R
set SCAN_HOLD_BUFFER BUFx2_ASAP7_75t_R

# Targets of the own checks
set SLVT_MAX_PCT 25.0
set HOLD_AREA_MAX_PCT 10.0
set CLOCK_SLEW_MAX 90.0
set CLOCK_SPREAD_PCT 5.0
set CLOCK_SPREAD_MIN 30.0
# The specification sets no insertion limit. Half the engine period only
# catches a broken tree.
set CLOCK_INSERTION_MAX {clk 535 hclk 535}
set SRAM_CLOCK_OFFSET_MAX 60.0

# Views
set VIEW_SDC constraints/${DESIGN}_func.sdc
