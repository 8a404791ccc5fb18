# Bin slice partition: files, modes and macros of the implementation
include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"

[files]
synth = "build/bin_slice/synth.v"
def = "build/bin_slice/final.def"
gds = "build/bin_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches 16 chains after the first placement"

# Port budgets. The top keeps 60% of the period outside the slice. The negative
# minimum output delay keeps hold repair of the slice-to-spine links inside the slice.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [-0.05, 0.566]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Reserved bits of the bin entry
[[allow]]
what = "unread_input"
names = ["entry_data[62]", "entry_data[63]"]
reason = "bits 63:62 of a bin entry are reserved and zero; the slice stores the entry without them and returns them as zero"
