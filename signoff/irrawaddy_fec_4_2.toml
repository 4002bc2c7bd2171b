include = ["signoff/irrawaddy_fec_4_2.limits.toml", "signoff/irrawaddy_fec_4_0_bumps.toml"]
design = "designs/irrawaddy_fec_4_2.json"
patience = 3

[files]
synth = "build/irrawaddy_fec_4_2/synthesis/01_synth.v"
def = "build/irrawaddy_fec_4_2/final.def"
gds = "build/irrawaddy_fec_4_2/final.gds"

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
lef = "build/fec_slice_4_1/views/fec_slice.lef"
gds = "build/fec_slice_4_1/final.gds"
lib = { slow = "build/fec_slice_4_1/views/fec_slice_SS.lib", typical = "build/fec_slice_4_1/views/fec_slice_TT.lib", fast = "build/fec_slice_4_1/views/fec_slice_FF.lib" }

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

# Release 4.2 is release 4.1's routed top with the drop of inactive paths'
# reports mapped onto its spare cells and wired in M1 to M4 (Plan,
# Release 4.2).
[frozen]
start = "build/irrawaddy_fec_4_1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "logic"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  # the 192 registers of the 16 loss averages, whose clock gate now runs only
  # on reports of active paths
  "u_loss_estimator.averages*",
]
reason = "release 4.2 drives the loss averages' gate enable from 23 spare gates in the west region, which add the mask of the report's path; the released enable's inverter is left without a load"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# one new net a mapped gate (23), the 22 nets that gain a load, the released
# enable and one tie net in each of the seven spare groups used (Plan,
# Release 4.2)
[[goal]]
figure = "nets_rerouted"
max = 53
