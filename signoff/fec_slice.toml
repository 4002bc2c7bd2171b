include = "signoff/fec_slice.limits.toml"
design = "designs/fec_slice.json"

[files]
synth = "build/fec_slice/01_synth.v"
def = "build/fec_slice/final.def"
gds = "build/fec_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
