include = "signoff/irrawaddy_fec.limits.toml"
design = "designs/irrawaddy_fec.json"
patience = 3

[files]
synth = "build/irrawaddy_fec/01_synth.v"
def = "build/irrawaddy_fec/final.def"
gds = "build/irrawaddy_fec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irrawaddy_fec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irrawaddy_fec/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fec_slice"
lef = "build/fec_slice/views/fec_slice.lef"
gds = "build/fec_slice/final.gds"
lib = { slow = "build/fec_slice/views/fec_slice_SS.lib", typical = "build/fec_slice/views/fec_slice_TT.lib", fast = "build/fec_slice/views/fec_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
