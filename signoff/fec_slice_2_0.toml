include = "signoff/fec_slice.limits.toml"
design = "designs/fec_slice.json"

[files]
synth = "build/fec_slice_2_0/01_synth.v"
def = "build/fec_slice_2_0/final.def"
gds = "build/fec_slice_2_0/final.gds"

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

# partition budgets, derived in the plan (section Partition budgets); inputs
# from registers change no earlier than 25 ps after the mean clock arrival,
# scan inputs and scan_en come from the top's pins and may change at once
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift"]

# Release 2.0 is a new layout of the same synthesis, from release 1.0's
# floorplan and global placement, with spare cells (Plan, Release 2.0).
[frozen]
start = "build/fec_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = [
  # spare cells and the scan outputs that the spare flops now drive
  "spare_*", "scan_out*",
  # product registers whose multiplier full adders release 1.0's timing
  # repair rebuilt as other gates, where this layout keeps them as synthesized
  "g_row[3].s2_product[58]",
  "g_row[3].s2_product[60]",
  "g_row[3].s2_product[61]",
  "g_row[3].s2_product[62]",
  "g_row[4].s2_product[0]",
  "g_row[4].s2_product[10]",
  "g_row[4].s2_product[12]",
  "g_row[4].s2_product[13]",
  "g_row[4].s2_product[14]",
  "g_row[4].s2_product[2]",
  "g_row[4].s2_product[3]",
  "g_row[4].s2_product[48]",
  "g_row[4].s2_product[50]",
  "g_row[4].s2_product[51]",
  "g_row[4].s2_product[52]",
  "g_row[4].s2_product[53]",
  "g_row[4].s2_product[54]",
  "g_row[4].s2_product[6]",
  "g_row[4].s2_product[7]",
  "g_row[5].s2_product[0]",
  "g_row[5].s2_product[24]",
  "g_row[5].s2_product[26]",
  "g_row[5].s2_product[27]",
  "g_row[5].s2_product[28]",
  "g_row[5].s2_product[2]",
  "g_row[5].s2_product[3]",
  "g_row[5].s2_product[6]",
  "g_row[5].s2_product[7]",
  "g_row[6].s2_product[24]",
  "g_row[6].s2_product[26]",
  "g_row[6].s2_product[27]",
  "g_row[6].s2_product[28]",
  "g_row[8].s2_product[11]",
  "g_row[8].s2_product[12]",
  "g_row[8].s2_product[13]",
  "g_row[8].s2_product[25]",
  "g_row[8].s2_product[27]",
  "g_row[8].s2_product[28]",
  "g_row[8].s2_product[29]",
  "g_row[8].s2_product[63]",
  "g_row[8].s2_product[9]"
]
reason = "the spare cells are new, the spare flops join the scan chains at their ends, and release 1.0 restructured the multiplier logic of 41 product registers in timing repair; the equiv and rtl checks prove every register"
