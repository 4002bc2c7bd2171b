include = "signoff/fec_slice_5_0.limits.toml"
design = "designs/fec_slice_5_0.json"

[files]
synth = "build/fec_slice_5_0/01_synth.v"
def = "build/fec_slice_5_0/final.def"
gds = "build/fec_slice_5_0/final.gds"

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

# Release 5.0's slice is laid out anew in release 4.1's outline with its
# ports. Its edge pins move to relieve the north band, so their places and
# order are not kept (Plan, Release 5.0, North band).
[frozen]
start = "build/fec_slice_4_1/final.def"
keep = ["ports", "outline"]
reason = "the lowest 20 bits of each lane and 70 further pins move off the north band's heights"
