# Slice partition sign-off
include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/results/1_synth.v"
def = "build/acl_slice/results/6_final.def"
gds = "build/acl_slice/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]

# Port budgets of the revised constraint set, from the spine registers
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan outputs feed the next flop of the top's chain in the spine, under the capture budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The counter memories of the top, which the bench instantiates around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
