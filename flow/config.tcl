# Layout settings

# Design and paths
set DESIGN thrymr_mxd
set PLATFORM $::env(FLOW_HOME)/platforms/asap7
set BUILD [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set NETLIST [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$DESIGN.v"}]
set SDC [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/${DESIGN}_flow.sdc"}]

# Libraries, slow corner
set TECH_LEF $PLATFORM/lef/asap7_tech_1x_201209.lef
set CELL_LEFS [list \
  $PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_LEFS [list $PLATFORM/lef/fakeram7_64x256.lef $PLATFORM/lef/fakeregfile_64x64.lef]
set LIBS {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend LIBS $PLATFORM/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set MACRO_LIBS [list $PLATFORM/lib/NLDM/fakeram7_64x256.lib $PLATFORM/lib/NLDM/fakeregfile_64x64.lib]

# Outline
set TARGET_UTILIZATION 0.46
set ASPECT 2.0
set CORE_MARGIN 2.16
set OUTLINE_GRID 0.27
set TAP_DISTANCE 25
set TAP_MASTER TAPCELL_ASAP7_75t_R

# Repair buffers and sizing come on top of the swapped netlist's area. The
# factor is the placed cell area over the swapped area of an earlier placement,
# raised so that the tree and hold buffers leave the routed layout near 46%.
set PLACE_GROWTH 1.28

# Fixed outline once frozen, die width in um; 0 derives it from the netlist.
# Frozen at RTL freeze from the outline that the netlist derived then.
set FROZEN_DIE_WIDTH 217.08

# Most placed utilization (cells, taps and macros over the core) that the
# floorplan check takes. The block is wire-bound: its outline was sized at
# 46% so that the rows and the bank channels find tracks, and global route
# overflowed in the spine when it was shorter. Area recovered at the frozen
# outline only lowers utilization, so the check bounds it from above, at
# the 46% target and the one point of tolerance that the check gave it.
set UTILIZATION_MAX 0.47

# Macro field
set BANK_MACRO fakeram7_64x256
set QUEUE_MACRO fakeregfile_64x64
# The spine is taller than the plan's 90 um because global route at 91 um
# overflowed by 12,032 tracks, mostly horizontal in the spine's middle.
set SPINE_HEIGHT 140.0
set CHANNEL_MIN 20.0
set CHANNEL_MAX 28.0
set PAIR_GAP 1.08
set MACRO_GRID_X 0.432
set MACRO_GRID_Y 2.16
set HALO_X 2.16
set HALO_Y 1.08
set MIN_STRIP 14.0
set QUEUE_OFFSET_X 20.0
set QUEUE_GAP 4.32

# Pins
set SPINE_LAYERS {M4 M6}
set PORT_BUFFER BUFx2_ASAP7_75t_L
set BAND_LAYER M4
set NORTH_LAYER M5
set PIN_TRACKS 2

# Power grid
set RAIL_WIDTH 0.018
set M5_WIDTH 0.12
set M5_SPACING 0.072
set M5_PITCH 5.4
set M6_WIDTH 0.288
set M6_SPACING 0.096
set M6_PITCH 10.8
set M7_WIDTH 0.544
set M7_SPACING 0.544
set M7_PITCH 21.6
# Puts the last M7 pair over the east bank column, so M8 reaches it
set M7_OFFSET 15.0
set M8_WIDTH 1.6
set M8_SPACING 1.6
# M8 carries no signals; the densest pitch for 1.6 um straps cuts the run to the M9 pins
set M8_PITCH 6.4
set M9_WIDTH 1.6
set M9_SPACING 1.6
set M9_PITCH 43.2
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3
# Grid over the register files
set QUEUE_M6_PITCH 2.7
set QUEUE_M7_PITCH 4.32

# Routing layers
set SIGNAL_LAYERS M2-M7
set CLOCK_LAYERS M4-M7
set LAYER_ADJUSTMENT 0.25

# Scan
set SCAN_CHAINS 16
set SCAN_CLOCKS {clk 15 hclk 1}
set SCAN_SOURCE DFFHQN*
set SCAN_TARGET SDFH
set SCAN_EXCLUDE {u_reset_sync.* *.u_reset_sync.*}
set SCAN_SYNC {*_sync.stage*}
set SCAN_STRIPE 10.8

# Planned repeaters on the 512-bit rows and the bank selects (Floorplan guide,
# section Row repeaters). scripts/repeater_pitch.py derives cell and pitch
# from the slow-corner Liberty and the platform's M4 to M6 resistance and
# capacitance: BUFx5 keeps 82.8 ps, 8% under the B0 limit of 90 ps, over
# 87 um of M4 with 4 fF of pins at the end, which is 72 um of planned route
# at 1.2 times the planned length once routed.
# Off in release 1.1: every routed trial of the plan left more cells and
# area than the repair that it replaces (runs/area_recovery.rst)
set ROW_PLAN 0
set ROW_REPEATER BUFx5_ASAP7_75t_R
set ROW_PITCH 72.0
# Most load (fF) on one segment, wire and pins: the script's 20.4 fF at the
# pitch's routed length, rounded down
set ROW_SEGMENT_LOAD 20.0
# Wire capacitance of M4 (fF/um) and the input pin of a gate or register (fF)
set ROW_WIRE_CAP 0.189
set ROW_PIN_LOAD 0.6
set ROW_MAX_PINS 600
# A net into the moved write gates with this many loads is a bank enable
set SELECT_MIN_LOADS 16
set ROW_REGISTERS {(row_data|rsp_data|store_data|result_data_n|opa_data|opb_data|load_data_n|res_data|ch[12]_[abs])\\?\[\d+\\?\]}
set SELECT_REGISTERS {^u_bank_arbiter\.bank_|^u_crossbar\.ch[12]_[abs]_(read|valid)}
set ROW_PORTS {^(l2_req_data|l2_rsp_data|arr_opa_data|arr_opb_data|arr_res_data)\[}
set BANK_ROW_INPUTS {^wd_in\[}
set BANK_ROW_PINS {^(wd_in|rd_out)\[}
set BANK_SELECT_PINS {^(ce_in|we_in|addr_in)(\[|$)}

# Placement and repair
# SLVT is held back for closure after the clock tree, where its share is watched.
set DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_SL}
set PLACE_DENSITY 0.60
# Timing-driven placement gave 42 ps more slack than plain placement for 3% more cell area.
set PLACE_TIMING_DRIVEN 1
set PLACE_REPAIR_TIMING 1
set SETUP_MARGIN 0

# Signal wires on estimates, in kohm/um and fF/um, or empty for the platform's.
# The platform's 32 ohm/um suits short nets on M2 and M3. The kit's layer
# values weighted by the routed length on each layer give 23.5 ohm/um on the
# 1.1 candidate's layout (make wire-rc), where nets over 20 um run mostly on
# M4 to M7. Placement then buffers the 512-bit rows less.
set SIGNAL_WIRE_RC {0.0235 0.1708}

# Options of the layout tool for hold repair, where the tools' hook gives them
set HOLD_REPAIR_OPTIONS {}
if {[info exists ::env(FLOW_OPTIONS_HOOK)]} {
  source $::env(FLOW_OPTIONS_HOOK)
}
