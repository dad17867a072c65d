# Flat timing of the top with its slices, in laypnr

FLAT_TOP_DIR ?= build/acl_top/results
FLAT_SLICE_DIR ?= build/acl_slice/results
FLAT_DIR = build/flat
FLAT_THREADS ?= 4
FLAT_SESSIONS = func_slow func_typical func_fast shift_slow shift_typical shift_fast
FLAT_INPUTS = $(FLAT_TOP_DIR)/6_final.v $(FLAT_TOP_DIR)/6_final.spef $(FLAT_SLICE_DIR)/6_final.v \
    $(FLAT_SLICE_DIR)/6_final.spef flow/flat/flat_timing.tcl constraints/acl_top.sdc
flat_vts = $(call vts,acl_top) $(filter-out $(call vts,acl_top),$(call vts,acl_slice))
flat_libs = $(call asap7_libs,$(call corner_kit,$(1)),$(flat_vts)) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Misses in the bad case, each of which the check must name
# All are planted, except the scan_in setup of shift mode, which the copied run misses itself.
FLAT_CASE_MISSES = "func_slow insertion: g_slice[5].u_slice clk registers" \
    "func_slow ports: g_slice[2].u_slice write hold uses" \
    "func_slow counter_hold: g_group[1].u_counter.g_ram[0].u_ram.u_macro has 3 inputs" \
    "func_typical report tests/cases/flat_bad/func_typical/flat_timing.txt is missing" \
    "func_fast counter_hold: g_group[2].u_counter.g_ram[1].u_ram.u_macro worst hold" \
    "func_fast ports: g_slice[1].u_slice scan hold uses" "func_fast ports: g_slice[0].u_slice key hold has 1 untimed" \
    "shift_slow skew: clk setup" "shift_slow ports: g_slice[4].u_slice scan_out setup slack" \
    "shift_slow ports: g_slice[4].u_slice scan setup uses" \
    "shift_typical ports: g_slice[6].u_slice key hold uses" \
    "shift_typical ports: no hold row for group scan of g_slice[7].u_slice" \
    "shift_typical counter_hold: g_group[3].u_counter.g_ram[2].u_ram.u_macro worst hold" "shift_typical skew: clk hold" \
    "shift_fast section [skew] is missing" "shift_fast unparsed line in [ports]" \
    "shift_fast ports: g_slice[2].u_slice reset hold budget is 20.0 ps"

.PHONY: flat-timing flat-check flat-check-case

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/flat_timing.txt)

# Run the sessions one after another, so that they never take more than FLAT_THREADS threads together
.NOTPARALLEL: flat-timing

$(FLAT_DIR)/inputs.sum: FORCE
	@$(call write_sum,$@,$(FLAT_INPUTS),$(TOOL_VERSIONS) $(FLAT_TOP_DIR) $(FLAT_SLICE_DIR))

# One mode at one corner a session
$(FLAT_DIR)/%/flat_timing.txt: $(FLAT_DIR)/inputs.sum
	@echo "flat timing: $*" && rm -f $@ && mkdir -p $(FLAT_DIR)/$* && \
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_LIB_FILES="$(call flat_libs,$(word 2,$(subst _, ,$*)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_DIR)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_DIR)/6_final.spef \
	FLAT_SDC=constraints/acl_top.sdc FLAT_OUT_DIR=$(FLAT_DIR)/$* \
	$(LAYPNR) -no_splash -threads $(FLAT_THREADS) -exit flow/flat/flat_timing.tcl > $(FLAT_DIR)/$*/flat_timing.log 2>&1 || \
	    { tail -20 $(FLAT_DIR)/$*/flat_timing.log; exit 1; } && \
	grep "^flat timing" $(FLAT_DIR)/$*/flat_timing.log

flat-check: flat-timing
	$(PYTHON) scripts/check_flat.py --reports $(FLAT_DIR)

# The flat check must fail on its bad case, and name every planted miss
flat-check-case:
	@mkdir -p $(FLAT_DIR)
	! $(PYTHON) scripts/check_flat.py --reports tests/cases/flat_bad > $(FLAT_DIR)/check_case.log 2>&1
	@for miss in $(FLAT_CASE_MISSES); do \
	    grep -qF "FAIL  $$miss" $(FLAT_DIR)/check_case.log || { echo "flat-check-case: missed '$$miss'"; exit 1; }; \
	    echo "flat-check-case: caught '$$miss'"; \
	done
