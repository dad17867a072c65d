# Own checks of the targets that sign-off does not measure

include tools/checks.mk

CHECK_SLICE_PLACE_DEF ?= build/acl_slice/results/3_place.def
CHECK_SLICE_DEF ?= build/acl_slice/results/6_final.def
CHECK_TOP_DEF ?= build/acl_top/results/6_final.def
CHECK_SLICE_LEF ?= $(TOP_SLICE_DIR)/acl_slice.lef
CHECK_SLICE_REPORT ?= build/signoff_slice_layout/report.json
CHECK_TOP_REPORT ?= build/signoff_top_layout/report.json
COUNTER_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: own-checks own-checks-case check-slvt check-slice-layout check-ir-sum check-counter-congestion check-scan-ports \
    check-bumps

# Run with -k to see every verdict
own-checks: check-slvt check-slice-layout check-ir-sum check-counter-congestion check-scan-ports check-bumps

check-slvt:
	$(PYTHON) scripts/check_slvt.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF)

check-slice-layout:
	$(PYTHON) scripts/check_slice_layout.py --place-def $(CHECK_SLICE_PLACE_DEF) --final-def $(CHECK_SLICE_DEF) \
	    --top-def $(CHECK_TOP_DEF) --lef $(call asap7_lefs,$(call vts,acl_slice)) $(acl_slice_MACRO_LEFS) $(CHECK_SLICE_LEF)

check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT) \
	    --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF)

check-counter-congestion: $(CHECK_CONGESTION_REPORT)
	$(PYTHON) scripts/check_counter_congestion.py --report $(CHECK_CONGESTION_REPORT) --def $(CHECK_TOP_DEF) \
	    --lef $(COUNTER_LEF)

# Back the top's functional-mode exception on the slices' scan inputs
check-scan-ports:
	$(PYTHON) scripts/check_scan_ports.py build/acl_slice/results/6_final.v
	$(PYTHON) scripts/check_scan_ports.py build/acl_top/results/6_final.v --blocks acl_slice

# See every supply bump of the sign-off configuration land on an M9 strap of its net
check-bumps:
	$(PYTHON) scripts/bumps.py check $(CHECK_TOP_DEF)

# Run a check on its bad case, which must end in the named failure
# A crash also exits with 1, so the log must hold the failure that the case was made for.
expect_failure = mkdir -p $(CHECKS_DIR)/cases && echo "$(1): must fail" && \
    { $(2) > $(CHECKS_DIR)/cases/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/cases/$(1).log; \
      test $$status -eq 1 && grep -q -- '$(3)' $(CHECKS_DIR)/cases/$(1).log; } && echo "$(1): failed as it must"

own-checks-case:
	@$(call expect_failure,slvt_bad,$(PYTHON) scripts/check_slvt.py --slice-def tests/cases/slvt_bad/slice.def \
	    --top-def tests/cases/slvt_bad/top.def,FAIL  slice: 4 SLVT of 10 cells)
	@$(call expect_failure,slice_layout_bad,$(PYTHON) scripts/check_slice_layout.py \
	    --place-def tests/cases/slice_layout_bad/place.def --final-def tests/cases/slice_layout_bad/final.def \
	    --top-def tests/cases/slice_layout_bad/top.def --lef tests/cases/slice_layout_bad/cells.lef,FAIL: 3 checks failed)
	@$(call expect_failure,ir_sum_bad,$(PYTHON) scripts/check_ir_sum.py --slice tests/cases/ir_sum_bad/slice.json \
	    --top tests/cases/ir_sum_bad/top.json,FAIL  VDD: 1.2000 + 1.9000)
	@$(call expect_failure,counter_congestion_bad,$(PYTHON) scripts/check_counter_congestion.py \
	    --report tests/cases/counter_congestion_bad/congestion.rpt --def tests/cases/counter_congestion_bad/top.def \
	    --lef $(COUNTER_LEF),FAIL  1 overflowing gcell edges within 20 um)
	@$(call expect_failure,scan_ports_bad,$(PYTHON) scripts/check_scan_ports.py \
	    tests/cases/scan_ports_bad/netlist.v,reaches leak/A)
	@$(call expect_failure,bumps_bad,$(PYTHON) scripts/bumps.py check tests/cases/bumps_bad/top.def,FAIL VDD point)
