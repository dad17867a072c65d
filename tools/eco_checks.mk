# Checks of the functional ECO

ECO_NETLIST ?= $(ECO_DIR)/results/6_final.v
ECO_SLICE_NETLIST ?= build/acl_slice/results/6_final.v
ECO_RELEASE_NETLIST ?= build/acl_top/results/6_final.v
ECO_EQUIV_DIR = $(EQUIV_DIR)/acl_top_eco
ECO_FLAT_DIR = build/flat_eco

# The bench runs at the period of the first clock, as sign-off runs it
ECO_BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Write the file list of a bench run: macros, cells, netlists, then the bench that a design description names
# $(1) folder, $(2) netlist files, $(3) design description
eco_bench_files = mkdir -p $(1) && \
    bench=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(3)) && \
    printf '%s\n' $(SIM_MACROS) $(SIM_CELLS) $(2) $$bench > $(1)/files.f && echo "$(1): bench $$bench"

# Run one test of the bench into $(1)/TEST.log, leaving the simulator's exit in status
# $(1) folder, $(2) test, $(3) seed
eco_bench_run = start=$$(date +%s) && \
    $(POPPY_RUN) -f $(1)/files.f --top acl_tb +test=$(2) +seed=$(3) +period_ns=$(ECO_BENCH_PERIOD_NS) \
        > $(1)/$(2).log 2>&1; status=$$?; \
    grep -E "^test $(2) done|^BENCH PASS" $(1)/$(2).log; \
    echo "$(1) $(2) seed $(3): simulator exit $$status, $$(( $$(date +%s) - start )) s"

# Run a test that must pass with a clean exit and BENCH PASS as its last line
eco_bench_pass = $(call eco_bench_run,$(1),$(2),$(3)); \
    if [ $$status != 0 ] || [ "$$(tail -n 1 $(1)/$(2).log)" != "BENCH PASS" ]; then \
        tail -n 8 $(1)/$(2).log; echo "$(1) $(2): FAILED, the test did not pass"; exit 1; fi

# Run a test that must fail on the merge order alone
# The first mismatch must show the same hit, error and tag as expected and another action, so that the bench
# stops on the order of the lanes and not on a fault of the netlist.
eco_bench_merge_fail = $(call eco_bench_run,$(1),$(2),$(3)); \
    line=$$(grep -m 1 "^BENCH FAIL: " $(1)/$(2).log); [ -z "$$line" ] || echo "$$line"; \
    set -- $$(echo "$$line" | sed -nE 's/.* got hit ([01]+) action (\w+) error ([01]) tag (\w+), expected hit ([01]+) action (\w+) error ([01]) tag (\w+)$$/\1 \2 \3 \4 \5 \6 \7 \8/p'); \
    if [ $$status != 0 ] && [ $$\# = 8 ] && [ $$1 = $$5 ] && [ $$3 = $$7 ] && [ $$4 = $$8 ] && [ $$2 != $$6 ]; then \
        echo "$(1) $(2): failed as expected, on the action alone"; \
    else tail -n 8 $(1)/$(2).log; echo "$(1) $(2): FAILED, the test did not fail on the action alone"; exit 1; fi

.PHONY: eco-checks eco-bench-old eco-bench-new eco-bench-case eco-scan-sim eco-xcheck-sim eco-equiv eco-equiv-case \
    eco-flat-timing eco-flat-check

# Release bench on the ECO netlist, which must fail on the new merge order
eco-bench-old: $(SIM_CELLS) $(ECO_NETLIST) $(ECO_SLICE_NETLIST)
	@echo "release bench: ECO netlist $(ECO_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call eco_bench_files,$(SIM_DIR)/eco_bench_old,$(ECO_NETLIST) $(ECO_SLICE_NETLIST),design.json)
	@$(call eco_bench_merge_fail,$(SIM_DIR)/eco_bench_old,ties,7)

# Patched bench on the ECO netlist
# The ties test sends all 16 hit patterns through the merge, and the workload test sends a key in every cycle.
eco-bench-new: $(SIM_CELLS) $(ECO_NETLIST) $(ECO_SLICE_NETLIST) eco-source
	@echo "patched bench: ECO netlist $(ECO_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call eco_bench_files,$(SIM_DIR)/eco_bench_new,$(ECO_NETLIST) $(ECO_SLICE_NETLIST),$(ECO_DIR)/design.json)
	@$(call eco_bench_pass,$(SIM_DIR)/eco_bench_new,ties,7)
	@grep -q "^  all 16 merge patterns seen$$" $(SIM_DIR)/eco_bench_new/ties.log || \
	    { echo "$(SIM_DIR)/eco_bench_new ties: FAILED, not every merge pattern was seen"; exit 1; }
	@$(call eco_bench_pass,$(SIM_DIR)/eco_bench_new,workload,1)

# Patched bench on the release netlist, which must fail on the old merge order
eco-bench-case: $(SIM_CELLS) $(ECO_RELEASE_NETLIST) $(ECO_SLICE_NETLIST) eco-source
	@echo "patched bench case: release netlist $(ECO_RELEASE_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call eco_bench_files,$(SIM_DIR)/eco_bench_case,$(ECO_RELEASE_NETLIST) $(ECO_SLICE_NETLIST),$(ECO_DIR)/design.json)
	@$(call eco_bench_merge_fail,$(SIM_DIR)/eco_bench_case,ties,7)

# Compare the ECO's chains with the release's, flop by flop
# Release 1.1's patterns shift through these chains, so every chain must keep its ends, polarity, length and the
# order of its flops.
define ECO_CHAIN_COMPARE
import json, sys
release, eco = (json.load(open(name)) for name in sys.argv[1:3])
failures = 0
if len(eco) != len(release):
    print(f"scan chains: FAIL, {len(eco)} chains in the ECO netlist, {len(release)} in the release")
    sys.exit(1)
for index, (old, new) in enumerate(zip(release, eco)):
    notes = []
    for key in ("start", "end", "inverting", "length"):
        if new[key] != old[key]:
            notes.append(f"{key} {new[key]}, release {old[key]}")
    if new["flops"] != old["flops"]:
        place = next((number for number, pair in enumerate(zip(old["flops"], new["flops"])) if pair[0] != pair[1]),
                     min(len(old["flops"]), len(new["flops"])))
        notes.append(f"flops differ from position {place}")
    failures += bool(notes)
    verdict = "FAIL, " + ", ".join(notes) if notes else "same length and flops as the release"
    print(f"scan chains: chain {index} {new['start']} -> {new['end']}, {new['length']} flops, {verdict}")
if failures:
    print(f"scan chains: FAIL, {failures} chains differ from the release")
    sys.exit(1)
print(f"scan chains: {len(eco)} chains as in the release")
endef
export ECO_CHAIN_COMPARE

# Scan shift of the ECO netlist, with its chains checked against the release netlist's
eco-scan-sim: $(SIM_CELLS) $(ECO_NETLIST) $(ECO_RELEASE_NETLIST) $(ECO_SLICE_NETLIST)
	@echo "scan chains: release netlist $(ECO_RELEASE_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call trace_chains,$(SIM_DIR)/eco_scan_release,$(ECO_RELEASE_NETLIST),acl_top,--block acl_slice=$(ECO_SLICE_NETLIST)) \
	    | tail -n 1
	@echo "scan shift: ECO netlist $(ECO_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call trace_chains,$(SIM_DIR)/eco_scan,$(ECO_NETLIST),acl_top,--block acl_slice=$(ECO_SLICE_NETLIST)) | tail -n 1
	@$(PYTHON) -c "$$ECO_CHAIN_COMPARE" $(SIM_DIR)/eco_scan_release/chains.json $(SIM_DIR)/eco_scan/chains.json
	@$(call scan_shift,$(SIM_DIR)/eco_scan,$(ECO_NETLIST) $(ECO_SLICE_NETLIST),$(SIM_DIR)/eco_scan/chains.f,+define+ACL_TOP)

# Power-up reset of the ECO netlist
eco-xcheck-sim: $(SIM_CELLS) $(ECO_NETLIST) $(ECO_SLICE_NETLIST)
	@echo "reset check: ECO netlist $(ECO_NETLIST) with the slice netlist $(ECO_SLICE_NETLIST)"
	@$(call reset_xcheck,$(SIM_DIR)/eco_xcheck,$(ECO_NETLIST) $(ECO_SLICE_NETLIST))

# Equivalence of the ECO netlist with the patched RTL
# The top's own proof runs in a make of its own, with the patched files in place of the RTL and its folder under
# build/equiv/acl_top_eco, so that it keeps the top's clocks, constants, rules and removed ports.
ECO_EQUIV_VERILOG = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(acl_top_VERILOG))
eco_equiv_make = $(MAKE) --no-print-directory -f Makefile EQUIV_DIR=$(ECO_EQUIV_DIR) acl_top_VERILOG="$(ECO_EQUIV_VERILOG)" \
    EQUIV_TOP_NETLIST=$(1) $(2)

eco-equiv: $(ECO_NETLIST) eco-source
	@echo "equivalence: ECO netlist $(ECO_NETLIST) against the patched RTL"
	+@$(call eco_equiv_make,$(ECO_NETLIST),equiv-top)

# The release netlist must be found unequal to the patched RTL
# The case takes the reference and stages of the ECO's proof, and keeps its folder and times beside that proof.
ECO_EQUIV_CASE = acl_top_eco/acl_top_case

eco-equiv-case: $(ECO_RELEASE_NETLIST) eco-source
	@echo "equivalence case: release netlist $(ECO_RELEASE_NETLIST) against the patched RTL"
	+@$(call eco_equiv_make,$(ECO_NETLIST),$(addprefix $(ECO_EQUIV_DIR)/acl_top/in/,stages/hints.lec ref.v))
	@rm -rf $(EQUIV_DIR)/$(ECO_EQUIV_CASE) && mkdir -p $(EQUIV_DIR)/$(ECO_EQUIV_CASE)/in && \
	cp -r $(addprefix $(ECO_EQUIV_DIR)/acl_top/in/,stages ref.v ref.v.boxes) $(EQUIV_DIR)/$(ECO_EQUIV_CASE)/in && \
	$(PYTHON) tools/equiv_netlist.py $(ECO_RELEASE_NETLIST) $(EQUIV_DIR)/$(ECO_EQUIV_CASE)/in/net.v \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) && \
	$(call equiv_job,acl_top,$(ECO_EQUIV_CASE)) && \
	$(call equiv_run,acl_top,$(ECO_EQUIV_CASE),1)
	@grep -h -m 1 "Found difference for PO" $(EQUIV_DIR)/$(ECO_EQUIV_CASE)/eqcheck.out | sed 's/^.*\[eqcheck\] //'
	@grep -q "Found difference for PO: res_action\[" $(EQUIV_DIR)/$(ECO_EQUIV_CASE)/eqcheck.out || \
	    { echo "$(ECO_EQUIV_CASE): FAILED, the first difference is not on res_action"; exit 1; }

# Flat timing of the ECO top with the release slices, by the rules of flat.mk in a make of its own
eco-flat-timing: $(ECO_NETLIST) $(ECO_SLICE_NETLIST)
	@echo "flat timing: ECO top $(dir $(ECO_NETLIST)) with the slices $(dir $(ECO_SLICE_NETLIST)) into $(ECO_FLAT_DIR)"
	+@$(MAKE) --no-print-directory -f Makefile flat-timing FLAT_DIR=$(ECO_FLAT_DIR) \
	    FLAT_TOP_DIR=$(patsubst %/,%,$(dir $(ECO_NETLIST))) FLAT_SLICE_DIR=$(patsubst %/,%,$(dir $(ECO_SLICE_NETLIST)))

eco-flat-check: eco-flat-timing
	$(PYTHON) scripts/check_flat.py --reports $(ECO_FLAT_DIR)

# Every check and bad case, one at a time, so that none takes more than its own threads
eco-checks: eco-bench-old eco-bench-new eco-bench-case eco-scan-sim eco-xcheck-sim eco-equiv eco-equiv-case \
    eco-flat-check
	@echo "eco checks: every check passed and every bad case failed as expected"

.NOTPARALLEL: eco-checks
