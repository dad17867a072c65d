{
 "top": "acl_top",
 "files": [
  "rtl/acl_pkg.sv",
  "rtl/acl_ahb_regs.sv",
  "rtl/acl_cdc_core.sv",
  "rtl/acl_cdc_fabric.sv",
  "rtl/acl_clock_gate.sv",
  "rtl/acl_counter_group.sv",
  "rtl/acl_counter_ram.sv",
  "rtl/acl_entry_ram.sv",
  "rtl/acl_mgmt.sv",
  "rtl/acl_mgmt_core.sv",
  "rtl/acl_reset_sync.sv",
  "rtl/acl_slice.sv",
  "rtl/acl_slice_bank.sv",
  "rtl/acl_slice_compare.sv",
  "rtl/acl_slice_displacement.sv",
  "rtl/acl_slice_hash.sv",
  "rtl/acl_slice_select.sv",
  "rtl/acl_spine_broadcast.sv",
  "rtl/acl_spine_input.sv",
  "rtl/acl_spine_merge.sv",
  "rtl/acl_spine_meta.sv",
  "rtl/acl_spine_output.sv",
  "rtl/acl_spine_reduce.sv",
  "rtl/acl_sync.sv",
  "rtl/acl_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "acl_tb",
  "files": [
   "tb/acl_tb_model.sv",
   "tb/acl_tb_stimulus.sv",
   "tb/acl_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=resets +seed=2",
   "+test=handshake +seed=3",
   "+test=gating +seed=4",
   "+test=parity +seed=5",
   "+test=counters +seed=6",
   "+test=ties +seed=7",
   "+test=full_slice +seed=8",
   "+test=errors +seed=9",
   "+test=sweep +seed=10",
   "+test=ways +seed=11",
   "+test=races +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/aclmodel/top.py",
 "macros": [
  "acl_slice",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/acl_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
