# Dipolog-ACL build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/flow.mk

# Slice partition
acl_slice_VERILOG = rtl/acl_pkg.sv rtl/acl_clock_gate.sv rtl/acl_entry_ram.sv rtl/acl_slice_hash.sv \
    rtl/acl_slice_displacement.sv rtl/acl_slice_bank.sv rtl/acl_slice_compare.sv rtl/acl_slice_select.sv \
    rtl/acl_slice.sv
acl_slice_SDC = constraints/acl_slice.sdc
acl_slice_CONFIG = flow/slice/config.mk
acl_slice_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
acl_slice_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
acl_slice_FLOORPLAN_INPUTS = $(acl_slice_CONFIG) $(addprefix flow/slice/,outline.tcl scan_swap.tcl pins.tcl \
    macros.tcl taps.tcl pdn.tcl)
acl_slice_PLACE_INPUTS = $(acl_slice_CONFIG) $(addprefix flow/slice/,after_global_place.tcl port_buffers.tcl \
    scan_stitch.tcl place_repair.tcl)
acl_slice_CTS_INPUTS = $(addprefix flow/slice/,cts.mk before_cts.tcl after_cts.tcl)
acl_slice_GRT_INPUTS = flow/slice/route.mk
acl_slice_ROUTE_INPUTS = flow/slice/route.mk flow/slice/fill.tcl
acl_slice_FINAL_INPUTS = flow/slice/route.mk
acl_slice_REPORT_SCRIPT = flow/slice/report.tcl
acl_slice_PICTURE_SCRIPT = flow/slice/picture.tcl
acl_slice_ABSTRACT_SCRIPT = flow/slice/abstract.tcl

.PHONY: help slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds \
    slice-picture slice-abstract slice-check slice-check-case

help:
	@echo "Flow targets (outputs under build/):"
	@echo "  slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds"
	@echo "  slice-picture slice-abstract slice-check slice-check-case"

slice: slice-gds slice-abstract slice-picture slice-check

slice-synth: build/acl_slice/stamps/synth.done

slice-floorplan: build/acl_slice/stamps/floorplan.done

slice-place: build/acl_slice/stamps/place.done

slice-cts: build/acl_slice/stamps/cts.done

slice-grt: build/acl_slice/stamps/grt.done

slice-route: build/acl_slice/stamps/route.done

slice-final: build/acl_slice/stamps/final.done

slice-gds: build/acl_slice/stamps/gds.done

slice-picture: build/acl_slice/stamps/picture_place.done build/acl_slice/stamps/picture_route.done

slice-abstract: build/acl_slice/stamps/abstract_slow.done build/acl_slice/stamps/abstract_typical.done \
    build/acl_slice/stamps/abstract_fast.done

slice-check: build/acl_slice/stamps/place.done
	$(PYTHON) scripts/check_slice_floorplan.py --stitched --def build/acl_slice/results/3_place.def \
	    --config $(acl_slice_CONFIG) --lef $(call asap7_lefs,$(call vts,acl_slice)) $(acl_slice_MACRO_LEFS)

# The floorplan check must fail on its bad case
slice-check-case:
	! $(PYTHON) scripts/check_slice_floorplan.py --stitched --def tests/cases/slice_floorplan_bad/layout.def \
	    --config tests/cases/slice_floorplan_bad/config.mk --lef $(call asap7_lefs,RVT) $(acl_slice_MACRO_LEFS)

# Top level
TOP_SLICE_DIR ?= build/acl_slice/abstract
acl_top_VERILOG = rtl/acl_pkg.sv rtl/acl_clock_gate.sv rtl/acl_sync.sv rtl/acl_reset_sync.sv rtl/acl_counter_ram.sv \
    rtl/acl_counter_group.sv rtl/acl_ahb_regs.sv rtl/acl_cdc_fabric.sv rtl/acl_cdc_core.sv rtl/acl_mgmt_core.sv \
    rtl/acl_mgmt.sv rtl/acl_spine_input.sv rtl/acl_spine_broadcast.sv rtl/acl_spine_meta.sv rtl/acl_spine_reduce.sv \
    rtl/acl_spine_merge.sv rtl/acl_spine_output.sv rtl/acl_top.sv
acl_top_SDC = constraints/acl_top.sdc
acl_top_CONFIG = flow/top/config.mk
acl_top_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(TOP_SLICE_DIR)/acl_slice_slow.lib
acl_top_SLOW_MACRO_LIBS = $(acl_top_MACRO_LIBS)
acl_top_FAST_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(TOP_SLICE_DIR)/acl_slice_fast.lib
acl_top_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_SLICE_DIR)/acl_slice.lef
acl_top_FLOORPLAN_INPUTS = $(acl_top_CONFIG) $(addprefix flow/top/,plan.tcl outline.tcl pins.tcl macros.tcl taps.tcl pdn.tcl) \
    flow/slice/scan_swap.tcl $(addprefix $(TOP_SLICE_DIR)/,acl_slice.lef acl_slice_slow.lib acl_slice_fast.lib)
acl_top_PLACE_INPUTS = $(acl_top_CONFIG) $(addprefix flow/top/,plan.tcl port_registers.tcl scan_stitch.tcl place_repair.tcl \
    flop_flavour.tcl port_buffers.tcl)
acl_top_CTS_INPUTS = $(addprefix flow/top/,cts.mk clock_trunk.tcl after_cts.tcl clock_means.tcl flop_flavour.tcl \
    port_buffers.tcl key_inputs.tcl) tools/hooks/top_clock_trunk.tcl $(REPORT_SLICE_TIMING)
acl_top_GRT_INPUTS = flow/top/route.mk flow/top/route_layers.tcl
acl_top_ROUTE_INPUTS = flow/top/route.mk flow/top/key_inputs.tcl flow/top/slice_budgets.tcl flow/top/clock_means.tcl \
    tools/hooks/top_route_repair.tcl $(acl_top_SDC) $(REPORT_SLICE_TIMING)
acl_top_FINAL_INPUTS = flow/top/route.mk flow/top/supply_rc.tcl $(acl_top_ECO_SCRIPT) flow/top/mesh.tcl \
    flow/top/clock_means.tcl flow/top/slice_budgets.tcl $(REPORT_SLICE_TIMING)
acl_top_ECO_SCRIPT = flow/top/eco.tcl
acl_top_ECO_ARGS = ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=4 ECO_MESH_PITCH=7.2 ECO_MESH_SPINE_MARGIN=10 \
    ECO_PORT_CLOCK_PATTERN='u_input.stage_*' ECO_PORT_SETUP_MARGIN=10 ECO_PORT_HOLD_MARGIN=4 \
    ECO_SLICE_INPUTS='in_valid in_key* in_wr_* rst_n scan_in*' ECO_SLICE_HOLD_MARGIN=1 ECO_SLICE_SETUP_BUDGET=480 ECO_SLICE_SETUP_MARGIN=10
acl_top_REPORT_SCRIPT = flow/top/report.tcl
acl_top_PICTURE_SCRIPT = flow/top/picture.tcl

# The top's report sets its spine registers against the slices' own register mean
export REPORT_SLICE_TIMING = $(abspath build/acl_slice/reports/6_final_timing.txt)

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-picture top-check \
    top-check-case

top: top-gds top-picture top-check

top-synth: build/acl_top/stamps/synth.done

top-floorplan: build/acl_top/stamps/floorplan.done

top-place: build/acl_top/stamps/place.done

top-cts: build/acl_top/stamps/cts.done

top-grt: build/acl_top/stamps/grt.done

top-route: build/acl_top/stamps/route.done

top-final: build/acl_top/stamps/final.done

top-gds: build/acl_top/stamps/gds.done

top-picture: build/acl_top/stamps/picture_place.done build/acl_top/stamps/picture_route.done

top-check: build/acl_top/stamps/place.done
	$(PYTHON) scripts/check_top_floorplan.py --def build/acl_top/results/3_place.def --config $(acl_top_CONFIG) \
	    --lef $(TOP_SLICE_DIR)/acl_slice.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The floorplan check must fail on its bad case
top-check-case:
	! $(PYTHON) scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad/layout.def \
	    --config tests/cases/top_floorplan_bad/config.mk --lef tests/cases/top_floorplan_bad/slice.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

include scripts/checks.mk
include tools/sim.mk
include tools/flat.mk
include tools/equiv.mk
include ci.mk
include tools/handoff.mk
