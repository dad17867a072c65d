# Tool commands and the flow of one level

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
SYNTH_EFFORT ?= high

LAYPNR_EXE := $(shell command -v $(LAYPNR))
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) --version 2>&1)

# ASAP7 cells: no scan twin for DFFHQx4, no falling-edge or set-reset flops, no latches
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
asap7_libs = $(foreach vt,$(2),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
asap7_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
corner_kit = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
vts = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $($(1)_CONFIG))

# SLVT is kept for the clock tree and its gates
# Synthesis never sees it. The layout may take SLVT buffers, clock inverters and clock gates, and sizes the
# instantiated clock gates, which synthesis keeps as written.
synth_vts = $(filter-out SLVT,$(call vts,$(1)))
ASAP7_SLVT_LOGIC = $(addsuffix _ASAP7_75t_SL,A* D* F* H* INV* M* N* O* S* T* X*)
ASAP7_LAYOUT_DONT_USE = $(filter-out ICG*,$(ASAP7_DONT_USE)) ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L $(ASAP7_SLVT_LOGIC)

# Folders of a level
orfs_dirs = RESULTS_DIR=$(abspath build/$(1)/results) LOG_DIR=$(abspath build/$(1)/logs) \
    REPORTS_DIR=$(abspath build/$(1)/reports) OBJECTS_DIR=$(abspath build/$(1)/objects)

# The stock flow of the layout tool on a level's settings
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) \
    OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(ASAP7_LAYOUT_DONT_USE)" $(call orfs_dirs,$(1)) $(2)

# Export a laypnr database as DEF, which OpenROAD reads
odb_to_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYPNR) -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl

# Time a saved stage at both corners into build/LEVEL/reports/STAGE_timing.txt and print its summary
# $(1) level, $(2) stage stem, $(3) parasitics: placement, global_routing or extraction, from STEM.spef
stage_report = REPORT_ODB=build/$(1)/results/$(2).odb REPORT_SDC=build/$(1)/results/$(2).sdc REPORT_PARASITICS=$(3) \
    REPORT_PROJECT_SDC=$($(1)_SDC) \
    REPORT_SPEF=build/$(1)/results/$(2).spef \
    REPORT_PROPAGATED=$(if $(filter 3_place,$(2)),0,1) \
    REPORT_SLOW_LIB_FILES="$(call asap7_libs,SS,$(call vts,$(1))) $(or $($(1)_SLOW_MACRO_LIBS),$($(1)_MACRO_LIBS))" \
    REPORT_FAST_LIB_FILES="$(call asap7_libs,FF,$(call vts,$(1))) $(or $($(1)_FAST_MACRO_LIBS),$($(1)_MACRO_LIBS))" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $($(1)_REPORT_SCRIPT) > build/$(1)/reports/$(2)_timing.txt 2>&1 && \
    grep -E "^(cells|setup|hold|clock|limits|routing)" build/$(1)/reports/$(2)_timing.txt

# ECO of a level on its final database, before its report and GDS
# It swaps cells for their flavour twins, which share their layout, and rewrites the final database, DEF and netlist.
eco = echo "$(1): ECO" && $($(1)_ECO_ARGS) ECO_ODB=build/$(1)/results/6_final.odb ECO_SDC=$($(1)_SDC) SIGNOFF_MODE=func \
    ECO_SPEF=build/$(1)/results/6_final.spef ECO_DEF=build/$(1)/results/6_final.def \
    ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    ECO_VERILOG=build/$(1)/results/6_final.v ECO_SWAPS=build/$(1)/reports/eco_swaps.txt \
    ECO_SLOW_LIB_FILES="$(call asap7_libs,SS,$(call vts,$(1))) $(or $($(1)_SLOW_MACRO_LIBS),$($(1)_MACRO_LIBS))" \
    ECO_FAST_LIB_FILES="$(call asap7_libs,FF,$(call vts,$(1))) $(or $($(1)_FAST_MACRO_LIBS),$($(1)_MACRO_LIBS))" \
    $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $($(1)_ECO_SCRIPT) > build/$(1)/logs/eco.log 2>&1 && \
    grep "^eco:" build/$(1)/logs/eco.log

# Write a sum only when it differs, so that make sees a change of content and not of date
write_sum = mkdir -p $(dir $(1)) && ( sha256sum $(2); echo "$(3)" ) | sha256sum > $(1).new && \
    { cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1); }

# Time a stage into the level's table
stage_start = echo "$(1): $(2)" && mkdir -p build/$(1)/logs build/$(1)/reports && start=$$(date +%s)
stage_end = echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/stage_times.txt

.PHONY: FORCE
FORCE:

.SECONDARY:

# Synthesis
build/%/stamps/synth.sum: FORCE
	@$(call write_sum,$@,$($*_VERILOG) $($*_SDC) $($*_MACRO_LIBS) tools/synth.tcl,$(TOOL_VERSIONS) $(call synth_vts,$*) $(call vts,$*) $(ASAP7_DONT_USE) $(SYNTH_EFFORT))

build/%/stamps/synth.done: build/%/stamps/synth.sum
	@$(call stage_start,$*,synthesis) && \
	mkdir -p build/$*/synth build/$*/results && \
	DESIGN_NAME=$* SYNTH_DIR=build/$*/synth NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_LIB_FILES="$(call asap7_libs,SS,$(call synth_vts,$*)) $($*_MACRO_LIBS)" \
	SYNTH_LEF_FILES="$(call asap7_lefs,$(call synth_vts,$*)) $($*_MACRO_LEFS)" \
	VERILOG_FILES="$($*_VERILOG)" SDC_FILE=$($*_SDC) SCAN_ENABLE_FREE=1 \
	$(GATESYN) tools/synth.tcl > build/$*/synth/synth.log 2>&1 || { tail -20 build/$*/synth/synth.log; exit 1; } && \
	grep -E "FLOW-040|^cells|^registers|^area" build/$*/synth/synth.log && \
	cp build/$*/synth/$*.v build/$*/results/1_2_yosys.v && \
	cp build/$*/synth/$*.v build/$*/results/1_synth.v && \
	cp $($*_SDC) build/$*/results/1_2_yosys.sdc && \
	$(call orfs,$*,do-1_synth) > build/$*/synth/orfs.log 2>&1 || { tail -20 build/$*/synth/orfs.log; exit 1; } && \
	$(call stage_end,$*,synth) && touch $@

# Floorplan: outline, macros, pins, scan swap, taps and power grid
build/%/stamps/floorplan.sum: FORCE
	@$(call write_sum,$@,$($*_FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(call vts,$*) $(ASAP7_LAYOUT_DONT_USE))

build/%/stamps/floorplan.done: build/%/stamps/floorplan.sum build/%/stamps/synth.done
	@$(call stage_start,$*,floorplan) && \
	$(call orfs,$*,do-floorplan) > build/$*/logs/floorplan.out 2>&1 || { tail -20 build/$*/logs/floorplan.out; exit 1; } && \
	$(call odb_to_def,build/$*/results/2_floorplan.odb,build/$*/results/2_floorplan.def) > build/$*/logs/2_def.log 2>&1 && \
	$(call stage_end,$*,floorplan) && touch $@

# Placement: global placement, scan stitching, repair and legalization
build/%/stamps/place.sum: FORCE
	@$(call write_sum,$@,$($*_PLACE_INPUTS),$(TOOL_VERSIONS) $(call vts,$*) $(ASAP7_LAYOUT_DONT_USE))

build/%/stamps/place.done: build/%/stamps/place.sum build/%/stamps/floorplan.done
	@$(call stage_start,$*,placement) && \
	$(call orfs,$*,do-place) > build/$*/logs/place.out 2>&1 || { tail -20 build/$*/logs/place.out; exit 1; } && \
	$(call odb_to_def,build/$*/results/3_place.odb,build/$*/results/3_place.def) > build/$*/logs/3_def.log 2>&1 && \
	$(call stage_report,$*,3_place,placement) && \
	$(call stage_end,$*,place) && touch $@

# Clock tree, port budgets against it, setup and hold repair
build/%/stamps/cts.sum: FORCE
	@$(call write_sum,$@,$($*_CTS_INPUTS),$(TOOL_VERSIONS))

build/%/stamps/cts.done: build/%/stamps/cts.sum build/%/stamps/place.done
	@$(call stage_start,$*,clock tree) && \
	$(call orfs,$*,do-cts) > build/$*/logs/cts.out 2>&1 || { tail -20 build/$*/logs/cts.out; exit 1; } && \
	$(call odb_to_def,build/$*/results/4_cts.odb,build/$*/results/4_cts.def) > build/$*/logs/4_def.log 2>&1 && \
	$(call stage_report,$*,4_cts,placement) && \
	$(call stage_end,$*,cts) && touch $@

# Global route and repair on its wires
build/%/stamps/grt.sum: FORCE
	@$(call write_sum,$@,$($*_GRT_INPUTS),$(TOOL_VERSIONS))

build/%/stamps/grt.done: build/%/stamps/grt.sum build/%/stamps/cts.done
	@$(call stage_start,$*,global route) && \
	$(call orfs,$*,do-grt) > build/$*/logs/grt.out 2>&1 || { tail -20 build/$*/logs/grt.out; exit 1; } && \
	$(call odb_to_def,build/$*/results/5_1_grt.odb,build/$*/results/5_1_grt.def) > build/$*/logs/5_1_def.log 2>&1 && \
	$(call stage_report,$*,5_1_grt,global_routing) && \
	$(call stage_end,$*,grt) && touch $@

# Detailed route
build/%/stamps/route.sum: FORCE
	@$(call write_sum,$@,$($*_ROUTE_INPUTS),$(TOOL_VERSIONS))

build/%/stamps/route.done: build/%/stamps/route.sum build/%/stamps/grt.done
	@$(call stage_start,$*,detailed route) && \
	$(call orfs,$*,do-5_2_route) > build/$*/logs/route.out 2>&1 || { tail -20 build/$*/logs/route.out; exit 1; } && \
	$(call odb_to_def,build/$*/results/5_2_route.odb,build/$*/results/5_2_route.def) > build/$*/logs/5_2_def.log 2>&1 && \
	grep "Number of violations" build/$*/logs/5_2_route.log | tail -1 && \
	$(call stage_end,$*,route) && touch $@

# Filler cells and the final database, DEF, netlist and parasitics
build/%/stamps/final.sum: FORCE
	@$(call write_sum,$@,$($*_FINAL_INPUTS),$(strip $(TOOL_VERSIONS) $($*_ECO_ARGS)))

build/%/stamps/final.done: build/%/stamps/final.sum build/%/stamps/route.done
	@$(call stage_start,$*,fill and final) && \
	$(call orfs,$*,do-5_3_fillcell do-5_route do-5_route.sdc do-finish) > build/$*/logs/final.out 2>&1 || \
	    { tail -20 build/$*/logs/final.out; exit 1; } && \
	$(if $($*_ECO_SCRIPT),$(call eco,$*) &&) \
	$(call stage_report,$*,6_final,extraction) && \
	$(call stage_end,$*,final) && touch $@

# GDS, merged from the final DEF and the cells' layouts by KLayout
build/%/stamps/gds.done: build/%/stamps/final.done
	@$(call stage_start,$*,GDS) && \
	$(call orfs,$*,do-gds) > build/$*/logs/gds.out 2>&1 || { tail -20 build/$*/logs/gds.out; exit 1; } && \
	ls -l build/$*/results/6_final.gds && \
	$(call stage_end,$*,gds) && touch $@

# Pictures of the placed and the routed level, drawn by OpenROAD from the DEF
build/%/stamps/picture_place.done: build/%/stamps/place.done
	@echo "$*: picture of the placement" && PICTURE_LEF_FILES="$(call asap7_lefs,$(call vts,$*)) $($*_MACRO_LEFS)" \
	PICTURE_DEF=build/$*/results/3_place.def PICTURE_PNG=build/$*/$*_place.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -gui -exit $($*_PICTURE_SCRIPT) > build/$*/logs/picture_place.log 2>&1 && \
	ls -l build/$*/$*_place.png && touch $@

build/%/stamps/picture_route.done: build/%/stamps/final.done
	@echo "$*: picture of the routed layout" && PICTURE_LEF_FILES="$(call asap7_lefs,$(call vts,$*)) $($*_MACRO_LEFS)" \
	PICTURE_DEF=build/$*/results/6_final.def PICTURE_PNG=build/$*/$*_route.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -gui -exit $($*_PICTURE_SCRIPT) > build/$*/logs/picture_route.log 2>&1 && \
	ls -l build/$*/$*_route.png && touch $@

# Abstract views from the routed level, one corner a session, without port drivers
define abstract_stage
build/%/stamps/abstract_$(1).sum: FORCE
	@$$(call write_sum,$$@,$$($$*_ABSTRACT_SCRIPT) $$($$*_SDC),$$(TOOL_VERSIONS) $$(call vts,$$*))

build/%/stamps/abstract_$(1).done: build/%/stamps/abstract_$(1).sum build/%/stamps/final.done
	@$$(call stage_start,$$*,abstract views at the $(1) corner) && \
	ABSTRACT_ODB=build/$$*/results/6_final.odb ABSTRACT_SPEF=build/$$*/results/6_final.spef \
	ABSTRACT_DIR=build/$$*/abstract ABSTRACT_CORNER=$(1) \
	ABSTRACT_LIB_FILES="$$(call asap7_libs,$$(call corner_kit,$(1)),$$(call vts,$$*)) $$($$*_MACRO_LIBS)" \
	DESIGN_NAME=$$* SDC_FILE=$$($$*_SDC) SIGNOFF_MODE=func SDC_PORT_DRIVERS=0 PLATFORM_DIR=$$(PLATFORM_DIR) \
	$$(LAYPNR) -no_splash -threads $$(NUM_CORES) -exit $$($$*_ABSTRACT_SCRIPT) > build/$$*/logs/abstract_$(1).log 2>&1 && \
	ls -l build/$$*/abstract && \
	$$(call stage_end,$$*,abstract_$(1)) && touch $$@
endef
$(foreach corner,slow typical fast,$(eval $(call abstract_stage,$(corner))))
