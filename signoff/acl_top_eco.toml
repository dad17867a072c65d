# Top level after the functional ECO "group 3 first in the action merge"
# The ECO patches release 1.1's routed top, so its start is that layout and it keeps the top's limits unchanged.
include = ["signoff/acl_top.limits.toml", "signoff/acl_top.bumps.toml", "signoff/acl_top_eco.frozen.toml"]
name = "acl_top_eco"
design = "$eco/design.json"
patience = 3

[vars]
eco = "build/acl_top_eco"

[files]
synth = "$eco/results/1_synth.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

# Targets of the ECO, estimated from the patched cones before the layout ran
# The cones add 278 cells and change 410 nets, and the released cones held 12 repair buffers, so repair may add
# as many again. The router also rewires neighbours of the changed nets, about two a net in the trial run.
[[goal]]
figure = "cells_added"
max = 290

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300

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

# Clock-domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_cdc_core.ack", "u_mgmt.u_cdc_core.rst_flag", "u_mgmt.u_cdc_fabric.req", "u_mgmt.u_cdc_fabric.u_flag_sync.sync_stage2", "u_mgmt.u_core.parity_sticky"]
reason = "two-flop synchronisers of the four-phase handshake (req, ack), of the core-in-reset flag and its echo, and of the sticky parity flags, which are levels"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync1"]
reason = "rst_n is asynchronous and reaches only the core reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_regs.mask_word", "u_mgmt.u_regs.entry_word", "u_mgmt.u_regs.cmd_word"]
reason = "the staging registers and CMD hold still while req is high; the core copies them only in the cycle after the synchronised req rises"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_core.count"]
to = ["u_mgmt.u_cdc_fabric.count_word"]
reason = "the core's counter data holds still while ack is high; CNT_LO and CNT_HI load it only when the synchronised ack rises"

# Unread AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a word, and writes of another size get ERROR, so the two low address bits carry nothing; htrans[1] alone tells an active transfer, since SEQ and NONSEQ are handled alike"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
