# Functional ECO of the routed top

ECO_DIR = build/acl_top_eco
ECO_BASE_DIR ?= build/acl_top/results
ECO_RTL_DIR ?= $(ECO_DIR)/src/rtl
ECO_SCOPE ?= u_merge.*
ECO_SCRIPT = flow/eco/functional.tcl

# The released top is built first, unless ECO_BASE_DIR names another one
ECO_BASE_STAMPS = $(if $(filter build/acl_top/results,$(ECO_BASE_DIR)),build/acl_top/stamps/final.done \
    build/acl_slice/stamps/gds.done)
ECO_CONES_SCRIPT = scripts/eco_cones.py

# The ECO level takes the top's settings, constraints and macros
acl_top_eco_CONFIG = $(acl_top_CONFIG)
acl_top_eco_SDC = $(acl_top_SDC)
acl_top_eco_MACRO_LIBS = $(acl_top_MACRO_LIBS)
acl_top_eco_SLOW_MACRO_LIBS = $(acl_top_SLOW_MACRO_LIBS)
acl_top_eco_FAST_MACRO_LIBS = $(acl_top_FAST_MACRO_LIBS)
acl_top_eco_MACRO_LEFS = $(acl_top_MACRO_LEFS)
acl_top_eco_REPORT_SCRIPT = $(acl_top_REPORT_SCRIPT)
acl_top_eco_VERILOG = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(acl_top_VERILOG))

# The patched sources come from eco-source, unless ECO_RTL_DIR names another copy
ECO_SOURCE_TARGET = $(if $(filter $(ECO_DIR)/src/rtl,$(ECO_RTL_DIR)),eco-source)

ECO_SYNTH_LIBS = $(call asap7_libs,SS,$(call synth_vts,acl_top)) $(acl_top_MACRO_LIBS)
ECO_LAYOUT_INPUTS = $(ECO_SCRIPT) flow/top/route_layers.tcl $(acl_top_SDC) $(ECO_BASE_DIR)/6_final.odb \
    $(ECO_BASE_DIR)/6_final.spef

# Layers and filler cells of the top's own settings
# The filler list is a make expression there, so it is read in as one.
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(acl_top_CONFIG) flow/top/route.mk)
$(eval ECO_FILL_CELLS = $(call top_setting,TOP_FILL_CELLS))

# The layout tool's Tcl finds the system's packages (the JSON reader) by the path that tclsh has
ECO_TCL_PACKAGES = $(shell echo 'puts $$auto_path' | tclsh)

# Repair margins as the top's final ECO has them, rounds of repair on extracted wires, and the router's stock
# iteration limit
ECO_ARGS = ECO_SETUP_MARGIN=1 ECO_HOLD_MARGIN=4 ECO_REPAIR_ROUNDS=3 ECO_ROUTE_END_ITERATION=64 \
    MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
    MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) \
    MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER)

.PHONY: top-eco top-eco-synth top-eco-cones top-eco-layout top-eco-gds top-eco-cones-case

top-eco: top-eco-gds

top-eco-synth: $(ECO_DIR)/stamps/synth.done

top-eco-cones: $(ECO_DIR)/stamps/cones.done

top-eco-layout: $(ECO_DIR)/stamps/eco.done

top-eco-gds: $(ECO_DIR)/stamps/gds.done

# Synthesis of the patched sources, with the top's script, libraries and settings
$(ECO_DIR)/stamps/synth.sum: $(ECO_SOURCE_TARGET) FORCE
	@$(call write_sum,$@,$(acl_top_eco_VERILOG) $(acl_top_SDC) $(acl_top_MACRO_LIBS) tools/synth.tcl,$(TOOL_VERSIONS) $(call synth_vts,acl_top) $(call vts,acl_top) $(ASAP7_DONT_USE) $(SYNTH_EFFORT))

$(ECO_DIR)/stamps/synth.done: $(ECO_DIR)/stamps/synth.sum
	@$(call stage_start,acl_top_eco,synthesis of the patched sources) && \
	mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/results && \
	DESIGN_NAME=acl_top SYNTH_DIR=$(ECO_DIR)/synth NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_LIB_FILES="$(ECO_SYNTH_LIBS)" \
	SYNTH_LEF_FILES="$(call asap7_lefs,$(call synth_vts,acl_top)) $(acl_top_MACRO_LEFS)" \
	VERILOG_FILES="$(acl_top_eco_VERILOG)" SDC_FILE=$(acl_top_SDC) SCAN_ENABLE_FREE=1 \
	$(GATESYN) tools/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; } && \
	grep -E "FLOW-040|^cells|^registers|^area" $(ECO_DIR)/logs/synth.log && \
	cp $(ECO_DIR)/synth/acl_top.v $(ECO_DIR)/results/1_synth.v && \
	$(call stage_end,acl_top_eco,synth) && touch $@

# Changed register cones against the released netlist, and the estimate of the change
$(ECO_DIR)/stamps/cones.sum: FORCE
	@$(call write_sum,$@,$(ECO_CONES_SCRIPT) $(ECO_BASE_DIR)/1_synth.v,$(ECO_SCOPE))

$(ECO_DIR)/stamps/cones.done: $(ECO_DIR)/stamps/cones.sum $(ECO_DIR)/stamps/synth.done $(ECO_BASE_STAMPS)
	@$(call stage_start,acl_top_eco,changed cones) && \
	$(PYTHON) $(ECO_CONES_SCRIPT) --old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_DIR)/results/1_synth.v \
	    --liberty $(ECO_SYNTH_LIBS) --scope '$(ECO_SCOPE)' --json $(ECO_DIR)/results/eco_cones.json \
	    > $(ECO_DIR)/logs/cones.log 2>&1 || { cat $(ECO_DIR)/logs/cones.log; exit 1; } && \
	cp $(ECO_DIR)/logs/cones.log $(ECO_DIR)/reports/eco_estimate.txt && cat $(ECO_DIR)/reports/eco_estimate.txt && \
	$(call stage_end,acl_top_eco,cones) && touch $@

# The cone check must fail on a scope that leaves out the changed registers
top-eco-cones-case: $(ECO_DIR)/stamps/synth.done
	@mkdir -p $(ECO_DIR)/logs
	! $(PYTHON) $(ECO_CONES_SCRIPT) --old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_DIR)/results/1_synth.v \
	    --liberty $(ECO_SYNTH_LIBS) --scope 'u_output.*' --json $(ECO_DIR)/logs/cones_case.json \
	    > $(ECO_DIR)/logs/cones_case.log 2>&1
	grep -q "FAIL u_merge.merge_action.*changed outside the scope u_output" $(ECO_DIR)/logs/cones_case.log
	@tail -1 $(ECO_DIR)/logs/cones_case.log

# Patch of the routed database: new cones, dead logic swept, placement, repair, routing, fill and extraction
$(ECO_DIR)/stamps/eco.sum: FORCE
	@$(call write_sum,$@,$(ECO_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(call vts,acl_top) $(ASAP7_LAYOUT_DONT_USE) $(ECO_ARGS))

$(ECO_DIR)/stamps/eco.done: $(ECO_DIR)/stamps/eco.sum $(ECO_DIR)/stamps/cones.done $(ECO_BASE_STAMPS)
	@$(call stage_start,acl_top_eco,layout ECO) && \
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/results/5_eco_start.odb && \
	cp $(ECO_BASE_DIR)/6_final.sdc $(ECO_DIR)/results/6_final.sdc && \
	$(ECO_ARGS) ECO_ODB=$(ECO_DIR)/results/5_eco_start.odb ECO_START_SPEF=$(ECO_BASE_DIR)/6_final.spef \
	ECO_CONES=$(ECO_DIR)/results/eco_cones.json ECO_SDC=$(acl_top_SDC) SIGNOFF_MODE=func \
	ECO_DONT_USE="$(ASAP7_LAYOUT_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_SLOW_LIB_FILES="$(call asap7_libs,SS,$(call vts,acl_top)) $(acl_top_SLOW_MACRO_LIBS)" \
	ECO_FAST_LIB_FILES="$(call asap7_libs,FF,$(call vts,acl_top)) $(acl_top_FAST_MACRO_LIBS)" \
	ECO_RESULTS_DIR=$(ECO_DIR)/results ECO_REPORTS_DIR=$(ECO_DIR)/reports ECO_TCL_PACKAGES="$(ECO_TCL_PACKAGES)" \
	$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ECO_SCRIPT) > $(ECO_DIR)/logs/eco.log 2>&1 || \
	    { tail -30 $(ECO_DIR)/logs/eco.log; exit 1; } && \
	grep "^eco:" $(ECO_DIR)/logs/eco.log && \
	grep "Number of violations" $(ECO_DIR)/logs/eco.log | tail -1 && \
	$(call stage_report,acl_top_eco,6_final,extraction) && \
	$(call stage_end,acl_top_eco,eco) && touch $@

# GDS, merged from the ECO's final DEF with the slices' layout, as the top's is
$(ECO_DIR)/stamps/gds.done: $(ECO_DIR)/stamps/eco.done
	@$(call stage_start,acl_top_eco,GDS) && \
	$(call orfs,acl_top_eco,do-gds) > $(ECO_DIR)/logs/gds.out 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.out; exit 1; } && \
	ls -l $(ECO_DIR)/results/6_final.gds && \
	$(call stage_end,acl_top_eco,gds) && touch $@

# Picture of the ECO's routed top, drawn by OpenROAD from its DEF as the top's is
.PHONY: top-eco-picture

top-eco-picture: $(ECO_DIR)/stamps/picture_route.done

$(ECO_DIR)/stamps/picture_route.done: $(ECO_DIR)/stamps/eco.done
	@echo "acl_top_eco: picture of the routed layout" && \
	PICTURE_LEF_FILES="$(call asap7_lefs,$(call vts,acl_top)) $(acl_top_MACRO_LEFS)" \
	PICTURE_DEF=$(ECO_DIR)/results/6_final.def PICTURE_PNG=$(ECO_DIR)/acl_top_eco_route.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -gui -exit $(acl_top_PICTURE_SCRIPT) > $(ECO_DIR)/logs/picture_route.log 2>&1 && \
	ls -l $(ECO_DIR)/acl_top_eco_route.png && touch $@
