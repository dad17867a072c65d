# Hand-off views of both levels

HANDOFF_DIR = build/handoff
HANDOFF_CASE_DIR = build/handoff_case
HANDOFF_LEVELS = acl_slice acl_top
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
STA ?= sta
RUN_NAME ?= unnamed

# Commit of the working tree, with -dirty for any change that is not committed
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD 2>/dev/null)$\
    $(if $(shell git status --porcelain 2>/dev/null | head -1),-dirty)

# Cell inside a level's views, where it is not the level's name
handoff_cells = $(foreach level,$(HANDOFF_LEVELS),$(if $($(level)_HANDOFF_CELL),$(level)=$($(level)_HANDOFF_CELL)))

# Views of one level, as named in build/handoff/LEVEL
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef \
    _func.sdc _shift.sdc)

# Libraries and LEF files of a level at one corner, and the files whose change makes its views again
handoff_libs = $(call asap7_libs,$(call corner_kit,$(2)),$(call vts,$(1))) \
    $(or $($(1)_$(if $(filter fast,$(2)),FAST,SLOW)_MACRO_LIBS),$($(1)_MACRO_LIBS))
handoff_lefs = $(call asap7_lefs,$(call vts,$(1))) $($(1)_MACRO_LEFS)
handoff_inputs = build/$(1)/results/6_final.def build/$(1)/results/6_final.spef $($(1)_SDC) \
    $(filter-out $(PLATFORM_DIR)/%,$($(1)_MACRO_LEFS) $($(1)_SLOW_MACRO_LIBS) $($(1)_FAST_MACRO_LIBS))

# Stage stamp of the level's final stage: when it ran and the first digits of its input sum
handoff_stage = $(or $($(1)_HANDOFF_STAGE),final)
handoff_stamp_files = $(and $(wildcard build/$(1)/stamps/$(handoff_stage).done),$(wildcard build/$(1)/stamps/$(handoff_stage).sum))
handoff_stamp = $(if $(handoff_stamp_files),$(handoff_stage) $(shell date -r build/$(1)/stamps/$(handoff_stage).done '+%Y-%m-%d %H:%M') \
    $(shell cut -c1-16 build/$(1)/stamps/$(handoff_stage).sum),none)

# Record what made a view, for the manifest
# $(1) level, $(2) view, $(3) source
handoff_made = mkdir -p $(HANDOFF_DIR)/made/$(1) && \
    printf '%s\t%s\t%s\t%s\n' "$(or $(HANDOFF_COMMIT),unknown)" "$(RUN_NAME)" "$(call handoff_stamp,$(1))" "$(3)" \
    > $(HANDOFF_DIR)/made/$(1)/$(notdir $(2)).tsv

# Copy a routed result
handoff_copy = mkdir -p $(dir $(2)) && cp $(1) $(2) && $(call handoff_made,$(3),$(2),copy of $(1)) && \
    echo "handoff: $(2)"

# Router session of one level
# $(1) level, $(2) script, $(3) corner or mode, $(4) views that it writes, $(5) 1 to write the LEF too
# A session that fails leaves no view behind, so that make runs it again.
handoff_log = $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log
handoff_session = echo "handoff: $(1) $(2) $(3)" && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs && \
    rm -f $(4) && start=$$(date +%s) && \
    HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK_DIR=$(HANDOFF_DIR)/logs HANDOFF_CORNER=$(3) \
    HANDOFF_WRITE_LEF=$(5) HANDOFF_LEF_FILES="$(call handoff_lefs,$(1))" \
    HANDOFF_SLOW_LIB_FILES="$(call handoff_libs,$(1),slow)" HANDOFF_FAST_LIB_FILES="$(call handoff_libs,$(1),fast)" \
    HANDOFF_DEF=build/$(1)/results/6_final.def HANDOFF_SPEF=build/$(1)/results/6_final.spef \
    HANDOFF_SDC=$($(1)_SDC) SIGNOFF_MODE=$(if $(filter func shift,$(3)),$(3),func) SCAN_ENABLE_FREE=0 \
    $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/$(2).tcl > $(handoff_log) 2>&1 || \
    { tail -20 $(handoff_log); rm -f $(4); exit 1; } && \
    grep "^handoff" $(handoff_log) && \
    $(foreach view,$(4),$(call handoff_made,$(1),$(view),flow/handoff/$(2).tcl at $(3) from \
        build/$(1)/results/6_final.def and 6_final.spef) &&) \
    echo "handoff: $(1) $(2) $(3) took $$(( $$(date +%s) - start )) s"

.PHONY: handoff handoff-check handoff-check-case

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@cat $<

# Run one session at a time, so that the hand-off never takes more than HANDOFF_THREADS threads
.NOTPARALLEL: $(HANDOFF_DIR)/MANIFEST.tsv

$(HANDOFF_DIR)/MANIFEST.tsv: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) \
    scripts/handoff_manifest.py scripts/handoff_views.py
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
	    $(if $(handoff_cells),--cells $(handoff_cells)) --out $@

# Views of one level
# The layout, netlist and parasitics are copies of the routed results. The router writes the timing models and
# the abstract one corner a session, and the constraints one mode a session.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/results/6_final.gds
	@$$(call handoff_copy,$$<,$$@,$(1))

$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/results/6_final.v
	@$$(call handoff_copy,$$<,$$@,$(1))

# One extraction serves both corners, so the same SPEF goes out under both names
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: build/$(1)/results/6_final.spef
	@$$(call handoff_copy,$$<,$$@,$(1))

$(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1).lef &: $(call handoff_inputs,$(1)) flow/handoff/views.tcl
	@$$(call handoff_session,$(1),views,slow,$(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1).lef,1)

$(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(call handoff_inputs,$(1)) flow/handoff/views.tcl
	@$$(call handoff_session,$(1),views,fast,$$@,0)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call handoff_inputs,$(1)) flow/handoff/constraints.tcl
	@$$(call handoff_session,$(1),constraints,$$*,$$@,0)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Ports that the check times through each level's timing views, and blocks that its layout must hold
acl_slice_HANDOFF_PORTS = in_valid out_cand[0]
acl_top_HANDOFF_PORTS = key_valid res_valid
acl_top_HANDOFF_BLOCKS = acl_slice=8

# Libraries of a level's netlist at one corner
# The top's netlist links against the hand-off's own slice views.
acl_slice_HANDOFF_MACRO_LIBS = $(acl_slice_MACRO_LIBS)
acl_top_HANDOFF_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(1)/acl_slice/acl_slice_$(2).lib
handoff_check_libs = $(call asap7_libs,$(call corner_kit,$(3)),$(call vts,$(2))) \
    $(call $(2)_HANDOFF_MACRO_LIBS,$(1),$(3))

# Read every view back with the open tools
# $(1) hand-off folder. Each level is checked even when another fails.
handoff_check = status=0; $(foreach level,$(HANDOFF_LEVELS),\
    $(HANDOFF_PYTHON) scripts/handoff_check.py --dir $(1) --level $(level) \
        $(if $($(level)_HANDOFF_CELL),--cell $($(level)_HANDOFF_CELL)) \
        --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        --slow-libs $(call handoff_check_libs,$(1),$(level),slow) \
        --fast-libs $(call handoff_check_libs,$(1),$(level),fast) \
        --ports $(foreach port,$($(level)_HANDOFF_PORTS),'$(port)') --clock clk \
        $(if $($(level)_HANDOFF_BLOCKS),--blocks $($(level)_HANDOFF_BLOCKS)) \
        --openroad $(OPENROAD) --sta $(STA) --threads $(HANDOFF_THREADS) || status=1;) exit $$status

handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR))

# Planted faults of the bad case, the failure that each must give, and the count of failed views of each level
# The counts hold the check to the planted faults alone, so that it can't pass the case by failing every view.
HANDOFF_CASE_FAULTS = "FAIL  acl_slice/acl_slice.lef: " "FAIL  acl_top/acl_top_fast.spef: empty" \
    "FAIL  acl_top/acl_top_shift.sdc: missing" \
    "handoff-check acl_slice: FAIL, 1 of 9 views failed" "handoff-check acl_top: FAIL, 2 of 9 views failed"

# The check must fail on a copy of the hand-off with a cut abstract, an empty SPEF and a missing SDC
handoff-check-case:
	@rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR) && \
	cp -as $(abspath $(HANDOFF_DIR))/. $(HANDOFF_CASE_DIR)/ && rm -rf $(HANDOFF_CASE_DIR)/check && \
	cp --remove-destination tests/cases/handoff_bad/acl_slice.lef $(HANDOFF_CASE_DIR)/acl_slice/acl_slice.lef && \
	rm $(HANDOFF_CASE_DIR)/acl_top/acl_top_fast.spef && touch $(HANDOFF_CASE_DIR)/acl_top/acl_top_fast.spef && \
	rm $(HANDOFF_CASE_DIR)/acl_top/acl_top_shift.sdc && \
	echo "handoff-check-case: must fail" && \
	{ ( $(call handoff_check,$(HANDOFF_CASE_DIR)) ) > $(HANDOFF_CASE_DIR)/check.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CASE_DIR)/check.log; test $$status -eq 1; } || \
	    { echo "handoff-check-case: the check did not fail"; exit 1; }
	@for fault in $(HANDOFF_CASE_FAULTS); do \
	    grep -qF "$$fault" $(HANDOFF_CASE_DIR)/check.log || { echo "handoff-check-case: missed '$$fault'"; exit 1; }; \
	    echo "handoff-check-case: caught '$$fault'"; \
	done
