# Thrymr-MXD, stepping A0

include = "signoff/thrymr_mxd.limits.toml"
design = "design.json"

# Sign-off's constraint audit searches from each of the block's 2,981 ports in
# turn, once with the path exceptions held back and once with them. On a
# 15-core host the audit of func at SS took 35.5 minutes of its 60-minute
# time-out with the crossing exceptions as register lists, and 37.3 with them
# named by clock (runs/signoff_time.rst). Three times every time-out keeps each
# step within a third of it on a host up to three times slower.
patience = 3

# Release 1.1 goals, against release 1.0's sign-off figures on the final A0
# layout (runs/signoff.csv of 1.0 and 1.0.1): standard-cell power at the
# workload at least 5% under 39.9 mW, total power no higher than 195.6 mW,
# placed cells at least 10% under 115,944 and cell area at least 5% under
# 17,579 um2. The SRAM views are typical only, so both powers are estimates.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 37.9

[[goal]]
figure = "power_mw"
max = 195.6

[[goal]]
figure = "placed_cells"
max = 104350

[[goal]]
figure = "cell_area_um2"
max = 16700

[files]
synth = "build/synth/thrymr_mxd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thrymr_mxd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thrymr_mxd_shift.sdc"]

# Own models: the kit ships an empty one for the RAM and wrong ports for the register file
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with an error, so hresp is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register access is a 32-bit word at haddr[11:2]; htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable fields (CTRL bits 1:0, ERROR bits 2:0) use only the low write-data bits"

[[allow]]
what = "unread_input"
names = ["l2_rsp_tag[9]"]
reason = "the tag's write bit repeats l2_rsp_write, which classifies the response"

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_n"]
modes = ["func"]
reason = "the engine reset asserts at once and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "synthesis builds the synchronizer's test-mode bypass with a consensus term that keeps rst_n on the synchronized reset in structure; with test_mode held at 0 the term adds nothing, and the bench's engine resets show the release through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.release_n[1]"]
reason = "the synchronized engine reset, read by the AHB slave through its own two-flop synchronizer for STATUS.IN_RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_mode_handshake.request", "u_ahb_regs.u_mode_handshake.acknowledge", "u_ahb_regs.u_snapshot_handshake.request", "u_ahb_regs.u_snapshot_handshake.acknowledge", "u_ahb_regs.u_mode_regs.snapshot_fresh"]
reason = "request and acknowledge of the two four-phase handshakes, and the engine's fresh-snapshot flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_mode_handshake.hold_data", "u_ahb_regs.u_snapshot_handshake.hold_data"]
to = ["u_ahb_regs.u_mode_handshake.receive_data", "u_ahb_regs.u_snapshot_handshake.receive_data"]
reason = "handshake words, held stable from before the request rises until the acknowledge falls, and loaded only when the synchronized request rises"
