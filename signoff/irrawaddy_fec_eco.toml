include = ["signoff/irrawaddy_fec.limits.toml", "signoff/irrawaddy_fec_bumps.toml"]
design = "designs/irrawaddy_fec_eco.json"
patience = 3

[files]
synth = "build/irrawaddy_fec_eco/01_synth.v"
def = "build/irrawaddy_fec_eco/final.def"
gds = "build/irrawaddy_fec_eco/final.gds"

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

# The patch starts from the routed top of release 1.0 and keeps its ports,
# pins, outline, placement, clock tree and logic, but for the registers and
# cells that the patch adds, changes or leaves without a load (Plan, Release
# 1.1, Frozen items and targets).
[frozen]
start = "build/irrawaddy_fec/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  # new registers, sinks of the clock tree
  "u_desc_builder.drain_end_of_message*", "u_desc_builder.drain_tag[0]*",
  "u_desc_builder.drain_tag[1]*", "u_desc_builder.drain_tag[2]*", "u_desc_builder.drain_tag[3]*",
  "u_desc_builder.drain_tag[4]*", "u_desc_builder.drain_tag[5]*", "u_desc_builder.drain_tag[6]*",
  "u_desc_builder.drain_tag[7]*", "u_desc_builder.drain_tag[8]*", "u_desc_builder.drain_tag[9]*",
  "u_desc_builder.drain_tag[10]*", "u_desc_builder.drain_tag[11]*",
  "u_desc_builder.drain_tag[12]*", "u_desc_builder.drain_tag[13]*",
  "u_desc_builder.drain_tag[14]*", "u_desc_builder.drain_tag[15]*",
  "u_desc_builder.drain_tag[16]*", "u_desc_builder.drain_tag[17]*",
  "u_desc_builder.drain_tag[18]*", "u_desc_builder.drain_tag[19]*",
  "u_desc_builder.drain_tag[20]*", "u_desc_builder.drain_tag[21]*",
  "u_desc_builder.drain_tag[22]*", "u_desc_builder.drain_tag[23]*",
  # descriptor bits whose next state changes
  "u_issue_stage.issue_descriptor[33]*", "u_issue_stage.issue_descriptor[40]*",
  "u_issue_stage.issue_descriptor[41]*", "u_issue_stage.issue_descriptor[42]*",
  "u_issue_stage.issue_descriptor[43]*", "u_issue_stage.issue_descriptor[44]*",
  "u_issue_stage.issue_descriptor[45]*", "u_issue_stage.issue_descriptor[46]*",
  "u_issue_stage.issue_descriptor[47]*", "u_issue_stage.issue_descriptor[48]*",
  "u_issue_stage.issue_descriptor[49]*", "u_issue_stage.issue_descriptor[50]*",
  "u_issue_stage.issue_descriptor[51]*", "u_issue_stage.issue_descriptor[52]*",
  "u_issue_stage.issue_descriptor[53]*", "u_issue_stage.issue_descriptor[54]*",
  "u_issue_stage.issue_descriptor[55]*", "u_issue_stage.issue_descriptor[56]*",
  "u_issue_stage.issue_descriptor[57]*", "u_issue_stage.issue_descriptor[58]*",
  "u_issue_stage.issue_descriptor[59]*", "u_issue_stage.issue_descriptor[60]*",
  "u_issue_stage.issue_descriptor[61]*", "u_issue_stage.issue_descriptor[62]*",
  "u_issue_stage.issue_descriptor[63]*",
  # the register after the new ones in scan chain 1, whose scan input changes
  "u_west_port.block_count[0]*",
  # released logic of those bits that drives nothing after the patch
  "_13418_", "_13419_", "_13420_", "_13421_", "_13422_", "_13423_", "_13424_", "_13425_",
  "_13426_", "_13427_", "_13428_", "_13429_", "_13430_", "_13431_", "_13432_", "_13433_",
  "_13434_", "_13435_", "_13436_", "_13437_", "_13438_", "_13439_", "_13440_", "_13441_",
  "_15075_", "load_slew7135", "load_slew7245", "rebuffer177", "rebuffer178"
]
reason = "release 1.1 adds 25 registers, changes the next state of 25 descriptor bits removes the 29 cells that only fed them, and stitches the new registers into scan chain 1"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
min = 29
max = 29

[[goal]]
figure = "cells_added"
min = 79
max = 155

[[goal]]
figure = "nets_rerouted"
max = 350
