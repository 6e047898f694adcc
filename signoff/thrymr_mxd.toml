# Thrymr-MXD, stepping A0

include = "signoff/thrymr_mxd.limits.toml"
design = "design.json"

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
