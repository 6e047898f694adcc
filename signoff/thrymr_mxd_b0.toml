# Thrymr-MXD, stepping B0: a timing ECO on the routed A0 layout

include = "signoff/thrymr_mxd_b0.limits.toml"
design = "design.json"

[files]
synth = "build/synth/thrymr_mxd.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thrymr_mxd_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thrymr_mxd_b0_shift.sdc"]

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

# Macros, pins and the clock tree stay as A0 routed them; logic changes only by sizing and buffering
[frozen]
start = "build/flow/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the standard cells added, resized or moved
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 3.0

# Setup at the slow corner keeps at least zero slack
[[goal]]
figure = "setup_slack_ns"
min = 0.0
