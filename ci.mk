# Continuous integration

SIGNOFF ?= signoff
CI_DIR = build/ci
CI_CORES ?= 8
CI_PYTHON ?= /usr/bin/python3
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-flow ci-netlist ci-early ci-checks

ci: ci-model ci-function ci-flow ci-netlist ci-early ci-checks
	@echo "ci: every step passed"

# Pin the flow's thread count, so that CI repeats the layout runs exactly
ci: NUM_CORES = $(CI_CORES)

# Test the reference model
ci-model:
	$(CI_PYTHON) -m pytest -q model/tests

# Check the lock, the design description and the testbench
ci-function:
	$(SIGNOFF) run signoff/acl_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_top -j $(CI_CORES)
	$(SIGNOFF) run signoff/acl_slice.toml --only lock,design --out $(CI_DIR)/function_slice -j $(CI_CORES)

# Build both levels at full size through detailed routing, and gate each level's final stage
ci-flow: slice-gds slice-abstract top-gds
	$(CI_PYTHON) scripts/check_stage.py --key slice_final --timing build/acl_slice/reports/6_final_timing.txt \
	    --grt-log build/acl_slice/logs/5_1_grt.log --route-log build/acl_slice/logs/5_2_route.log
	$(CI_PYTHON) scripts/check_stage.py --key top_final --timing build/acl_top/reports/6_final_timing.txt \
	    --grt-log build/acl_top/logs/5_1_grt.log --route-log build/acl_top/logs/5_2_route.log

# Prove the routed netlists equal to the RTL, shift every scan chain, and see no unknown output after reset
# The equivalence case must fail on a netlist with one gate changed.
ci-netlist: ci-flow
	$(MAKE) --no-print-directory equiv equiv-case scan-sim xcheck-sim

# Judge each level's constraints and taps on its placed layout
ci-early: slice-place top-place
	$(SIGNOFF) run signoff/acl_slice.toml --early build/acl_slice/results/3_place.def --out $(CI_DIR)/early_slice -j $(CI_CORES)
	$(SIGNOFF) run signoff/acl_top.toml --early build/acl_top/results/3_place.def --out $(CI_DIR)/early_top -j $(CI_CORES)

# Hold the placed levels to the floorplan and scan targets, and see each check fail on its bad case
ci-checks: slice-check slice-check-case top-check top-check-case own-checks-case flat-check-case scan-sim-case xcheck-sim-case
	! $(CI_PYTHON) scripts/check_stage.py --key bad_case --timing tests/cases/stage_bad/timing.txt \
	    --route-log tests/cases/stage_bad/route.log

# Full sign-off of both levels, outside CI
# Run it as make -k signoff: each level's command runs whole even when the other fails, then the project's own
# scripts for the targets that the command does not measure. The make exits non-zero if any of them failed.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-slice signoff-top signoff-scripts

signoff: signoff-slice signoff-top signoff-scripts

signoff-slice: slice-gds slice-abstract
	$(SIGNOFF) run signoff/acl_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds
	$(SIGNOFF) run signoff/acl_top.toml -j $(SIGNOFF_JOBS)

signoff-scripts: top-gds
	$(MAKE) -k own-checks flat-timing flat-check scan-sim xcheck-sim equiv \
	    CHECK_SLICE_REPORT=build/signoff/acl_slice/report.json CHECK_TOP_REPORT=build/signoff/acl_top/report.json
