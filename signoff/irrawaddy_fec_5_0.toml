include = ["signoff/irrawaddy_fec_5_0.limits.toml", "signoff/irrawaddy_fec_4_0_bumps.toml"]
design = "designs/irrawaddy_fec_5_0.json"
patience = 3

[files]
synth = "build/irrawaddy_fec_5_0/01_synth.v"
def = "build/irrawaddy_fec_5_0/final.def"
gds = "build/irrawaddy_fec_5_0/final.gds"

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
lef = "build/fec_slice_5_0/views/fec_slice.lef"
gds = "build/fec_slice_5_0/final.gds"
lib = { slow = "build/fec_slice_5_0/views/fec_slice_SS.lib", typical = "build/fec_slice_5_0/views/fec_slice_TT.lib", fast = "build/fec_slice_5_0/views/fec_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# reserved fields of the loss report and the descriptor (Interface, sections
# Loss reports and Message buffer input)
[[allow]]
what = "unread_input"
names = [
  "lr_data[4]", "lr_data[5]", "lr_data[6]", "lr_data[7]", "lr_data[16]", "lr_data[17]",
  "lr_data[18]", "lr_data[19]", "lr_data[20]", "lr_data[21]", "lr_data[22]", "lr_data[23]",
  "lr_data[24]", "lr_data[25]", "lr_data[26]", "lr_data[27]", "lr_data[28]", "lr_data[29]",
  "lr_data[30]", "lr_data[31]", "mb_desc[3]", "mb_desc[4]", "mb_desc[5]", "mb_desc[6]",
  "mb_desc[7]", "mb_desc[16]", "mb_desc[17]", "mb_desc[18]", "mb_desc[19]", "mb_desc[20]",
  "mb_desc[21]", "mb_desc[22]", "mb_desc[23]", "mb_desc[24]", "mb_desc[25]", "mb_desc[26]",
  "mb_desc[27]", "mb_desc[28]", "mb_desc[29]", "mb_desc[30]", "mb_desc[31]", "mb_desc[32]",
  "mb_desc[33]", "mb_desc[34]", "mb_desc[35]", "mb_desc[36]", "mb_desc[37]", "mb_desc[38]",
  "mb_desc[39]"
]
reason = "reserved fields that the specification says are ignored"

# Release 5.0 is a drop-in for release 4.2: it keeps the routed top's ports,
# pins, their order and the outline (Plan, Release 5.0).
[frozen]
start = "build/irrawaddy_fec_4_2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
