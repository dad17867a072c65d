# Continuous integration

SIGNOFF ?= signoff
CI_DIR ?= build/ci
CI_CORES ?= 8
CI_CHECK_CORES ?= 4
CI_EARLY_CORES ?= 2
CI_PYTHON ?= /usr/bin/python3
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SLICE_FUNCTION_CHECKS ?= lock,design

# Lanes
# The steps run side by side in lanes of pinned threads, so that CI never takes more than 14: the function checks
# at 4, the layout at 8 and then two lanes of netlist checks at 4 each, the early checks at 2. Each lane takes
# its steps in order, so make never needs more than 4 jobs. The function checks are the critical path at 22 min,
# as measured at 4 threads. The layout lane takes 15 to 20 (slice 4, top placement 2, top routing to GDS 7 to 12
# by the recorded stage times, netlist checks 2) and the early lane 14 to 17.
.PHONY: ci ci-steps ci-lane-function ci-lane-equiv ci-lane-sim ci-lane-early

ci:
	@rm -f $(CI_DIR)/times.txt
	+@$(MAKE) --no-print-directory -j 4 ci-steps
	@sort -k 2 -n -r $(CI_DIR)/times.txt
	@echo "ci: every step passed"

ci-steps: ci-lane-function ci-lane-equiv ci-lane-sim ci-lane-early

ci-lane-function: ci-function

ci-lane-equiv: ci-top-route .WAIT ci-top-equiv .WAIT ci-slice-equiv

ci-lane-sim: ci-top-route .WAIT ci-rtl-sim .WAIT ci-top-sim .WAIT ci-slice-sim

ci-lane-early: ci-model .WAIT ci-cases .WAIT ci-slice-gate .WAIT ci-slice-checks .WAIT ci-top-checks .WAIT ci-top-gate

# Step log and time
# Each command appends to the step's own log, so that steps running side by side never mix their output. A
# command that fails prints the end of the log and fails the step.
ci_begin = mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/$@.start && : > $(CI_DIR)/$@.log && echo "$@: started"
ci_run = mkdir -p $(CI_DIR) && { $(1); } >> $(CI_DIR)/$@.log 2>&1 || \
    { tail -n 60 $(CI_DIR)/$@.log | sed 's/^/$@: /'; echo "$@: FAILED, log in $(CI_DIR)/$@.log"; exit 1; }
ci_end = seconds=$$(( $$(date +%s) - $$(cat $(CI_DIR)/$@.start) )) && rm $(CI_DIR)/$@.start && \
    echo "$@ $$seconds s" >> $(CI_DIR)/times.txt && echo "$@: passed in $$seconds s"

# Run targets of the flow and the checks one at a time
# A job server must never reach the layout's stock flow, which runs the steps of a stage as separate goals of
# one call and would start them together. The -j1 also keeps each step at its own thread count.
ci_make = $(MAKE) --no-print-directory -j1 $(1)

# Check a placement as it stands
# The floorplan checks must not look at the stage sums, which the layout lane may be writing at the same moment.
ci_placed = -o build/$(1)/stamps/place.done

.PHONY: ci-model ci-cases ci-function ci-rtl-sim ci-slice ci-slice-gate ci-slice-checks ci-slice-equiv \
    ci-slice-sim ci-top-place ci-top-route ci-top-checks ci-top-gate ci-top-equiv ci-top-sim

# Reference model
ci-model:
	@$(ci_begin)
	@$(call ci_run,$(CI_PYTHON) -m pytest -q model/tests)
	@$(ci_end)

# Bad cases that need no layout
ci-cases:
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,slice-check-case top-check-case own-checks-case flat-check-case))
	@$(call ci_run,$(call expect_failure,stage_bad,$(CI_PYTHON) scripts/check_stage.py --key bad_case \
	    --timing tests/cases/stage_bad/timing.txt --route-log tests/cases/stage_bad/route.log,bad_case: 3 failures))
	@$(ci_end)

# Lock, design description and testbench
ci-function:
	@$(ci_begin)
	@$(call ci_run,$(SIGNOFF) run signoff/acl_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_top \
	    -j $(CI_CHECK_CORES))
	@$(call ci_run,$(SIGNOFF) run signoff/acl_slice.toml --only $(CI_SLICE_FUNCTION_CHECKS) \
	    --out $(CI_DIR)/function_slice -j $(CI_CHECK_CORES))
	@$(ci_end)

# Reset and write report simulations of the RTL and their bad cases
# This step also writes the simulator's cell models, which the later simulation steps share.
ci-rtl-sim:
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,xcheck-sim-rtl xcheck-sim-case write-report-sim write-report-sim-case))
	@$(ci_end)

# Slice layout through detailed routing, GDS and abstract views
ci-slice:
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,slice-gds slice-abstract NUM_CORES=$(CI_CORES)))
	@$(ci_end)

ci-slice-gate: ci-slice
	@$(ci_begin)
	@$(call ci_run,$(CI_PYTHON) scripts/check_stage.py --key slice_final --timing build/acl_slice/reports/6_final_timing.txt \
	    --grt-log build/acl_slice/logs/5_1_grt.log --route-log build/acl_slice/logs/5_2_route.log)
	@$(ci_end)

# Floorplan check and early sign-off of the placed slice
ci-slice-checks: ci-slice
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,slice-check $(call ci_placed,acl_slice)))
	@$(call ci_run,$(SIGNOFF) run signoff/acl_slice.toml --early build/acl_slice/results/3_place.def \
	    --out $(CI_DIR)/early_slice -j $(CI_EARLY_CORES))
	@$(ci_end)

# Equivalence of the routed slice and its changed-gate case
ci-slice-equiv: ci-slice
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,equiv-slice equiv-case))
	@$(ci_end)

# Scan shift through the slice's chains and its cases
ci-slice-sim: ci-slice ci-rtl-sim
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,scan-sim-slice scan-sim-case))
	@$(ci_end)

# Top layout against the slice's abstract views
ci-top-place: ci-slice
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,top-place NUM_CORES=$(CI_CORES)))
	@$(ci_end)

ci-top-route: ci-top-place
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,top-gds NUM_CORES=$(CI_CORES)))
	@$(ci_end)

ci-top-gate: ci-top-route
	@$(ci_begin)
	@$(call ci_run,$(CI_PYTHON) scripts/check_stage.py --key top_final --timing build/acl_top/reports/6_final_timing.txt \
	    --grt-log build/acl_top/logs/5_1_grt.log --route-log build/acl_top/logs/5_2_route.log)
	@$(ci_end)

# Floorplan check and early sign-off of the placed top
ci-top-checks: ci-top-place
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,top-check $(call ci_placed,acl_top)))
	@$(call ci_run,$(SIGNOFF) run signoff/acl_top.toml --early build/acl_top/results/3_place.def \
	    --out $(CI_DIR)/early_top -j $(CI_EARLY_CORES))
	@$(ci_end)

# Equivalence of the routed top
ci-top-equiv: ci-top-route
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,equiv-top))
	@$(ci_end)

# Scan shift through the top's chains and the reset simulation of the routed netlists
ci-top-sim: ci-top-route ci-rtl-sim
	@$(ci_begin)
	+@$(call ci_run,$(call ci_make,scan-sim-top xcheck-sim-netlist))
	@$(ci_end)

# Full sign-off of both levels, outside CI
# Run it as make -k signoff: each level's command runs whole even when another fails, then the project's own
# scripts for the targets that the command does not measure. The make exits non-zero if any of them failed.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-slice signoff-top signoff-scripts

signoff: signoff-slice signoff-top signoff-scripts

signoff-slice: slice-gds slice-abstract
	$(SIGNOFF) run signoff/acl_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds
	$(SIGNOFF) run signoff/acl_top.toml -j $(SIGNOFF_JOBS)

signoff-scripts: top-gds
	$(MAKE) -k own-checks flat-timing flat-check scan-sim xcheck-sim write-report-sim equiv \
	    CHECK_SLICE_REPORT=build/signoff/acl_slice/report.json CHECK_TOP_REPORT=build/signoff/acl_top/report.json
