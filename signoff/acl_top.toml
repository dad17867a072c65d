# Top level (spine) sign-off
include = "signoff/acl_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/acl_top/results/1_synth.v"
def = "build/acl_top/results/6_final.def"
gds = "build/acl_top/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.sdc"]

# Macros
[[macro]]
name = "acl_slice"
lef = "build/acl_slice/abstract/acl_slice.lef"
gds = "build/acl_slice/results/6_final.gds"
lib = { slow = "build/acl_slice/abstract/acl_slice_slow.lib", typical = "build/acl_slice/abstract/acl_slice_typical.lib", fast = "build/acl_slice/abstract/acl_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
