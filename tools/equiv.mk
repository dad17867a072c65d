# Equivalence of the routed netlists with the RTL

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_DIR = build/equiv

# Netlists under proof, and the synthesis netlist that each one was routed from
EQUIV_SLICE_NETLIST ?= build/acl_slice/results/6_final.v
EQUIV_SLICE_SYNTH ?= $(dir $(EQUIV_SLICE_NETLIST))1_synth.v
EQUIV_TOP_NETLIST ?= build/acl_top/results/6_final.v
EQUIV_TOP_SYNTH ?= $(dir $(EQUIV_TOP_NETLIST))1_synth.v

acl_slice_EQUIV_NETLIST = $(EQUIV_SLICE_NETLIST)
acl_slice_EQUIV_SYNTH = $(EQUIV_SLICE_SYNTH)
acl_slice_EQUIV_CLOCKS = 'clk'
acl_slice_EQUIV_CONSTANTS = scan_en: 0

# Two clocks need the control rule off, so glitches and crossings go unchecked here
acl_top_EQUIV_NETLIST = $(EQUIV_TOP_NETLIST)
acl_top_EQUIV_SYNTH = $(EQUIV_TOP_SYNTH)
acl_top_EQUIV_CLOCKS = 'clk', 'hclk'
acl_top_EQUIV_CONSTANTS = scan_en: 0, scan_mode: 0
acl_top_EQUIV_RULES = control_rule: off

# The chains reach scan_out only in the layout, so both sides lose that port
EQUIV_REMOVED_PORTS = scan_out

# The changed gate of the failing case
EQUIV_CASE_LEVEL = acl_slice
EQUIV_CASE_SWAP ?= XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# Synthesis reads RVT and LVT, and the routed netlist also holds SLVT clock cells
equiv_synth_libs = $(call asap7_libs,SS,$(call synth_vts,$(1))) $($(1)_MACRO_LIBS)
equiv_proof_libs = $(call asap7_libs,SS,$(call vts,$(1))) $($(1)_MACRO_LIBS)

# Job file of one proof
# $(1) level, $(2) folder under build/equiv. The checker refuses paths through the build link, so every
# library is given by its resolved path, and a library that is missing stops the job here.
define equiv_job
libraries=$$(for lib in $(call equiv_proof_libs,$(1)); do readlink -e $$lib || exit 1; done) || \
    { echo "$(1): a library of the proof is missing"; exit 1; } && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(printf "'%s', " $$libraries | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$($(1)_EQUIV_CLOCKS)]"; \
  echo "constants: {$($(1)_EQUIV_CONSTANTS)}"; \
  $(if $($(1)_EQUIV_RULES),echo "$($(1)_EQUIV_RULES)";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $(EQUIV_DIR)/$(2)/job.yaml
endef

# Run one proof in the resolved folder and check its exit status
# $(1) level, $(2) folder under build/equiv, $(3) the status that passes: 0 equal, 1 not equal
define equiv_run
echo "$(2): proof" && \
cd "$$(cd $(EQUIV_DIR)/$(2) && pwd -P)" && rm -f report.json eqcheck.log && start=$$(date +%s) && status=0 && \
{ $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
seconds=$$(( $$(date +%s) - start )) && \
echo "$(2) proof $$seconds s, exit $$status" | tee -a ../times.txt && \
grep -h "Verdict" eqcheck.out | tail -1 | sed 's/^.*\] //' && \
case $$status in \
  $(3)) echo "$(2): passed" ;; \
  0) echo "$(2): FAILED, the netlist was proved equal to the RTL"; exit 1 ;; \
  1) echo "$(2): FAILED, the netlist differs from the RTL"; tail -12 eqcheck.out; exit 1 ;; \
  2) echo "$(2): FAILED, the checker gave no answer"; exit 1 ;; \
  *) echo "$(2): FAILED, the checker could not run (exit $$status)"; tail -12 eqcheck.out; exit 1 ;; \
esac
endef

# Stages, reference and netlist copy of one level
define equiv_level
$(EQUIV_DIR)/$(1)/in/stages/hints.lec: $($(1)_VERILOG) $($(1)_SDC) $($(1)_MACRO_LIBS) tools/synth.tcl \
    tools/equiv_synth.tcl
	@echo "$(1): synthesis with stages" && rm -rf $(EQUIV_DIR)/$(1)/in/stages $(EQUIV_DIR)/$(1)/synth && \
	mkdir -p $(EQUIV_DIR)/$(1)/synth $(EQUIV_DIR)/$(1)/in && \
	DESIGN_NAME=$(1) SYNTH_DIR=$(EQUIV_DIR)/$(1)/synth NUM_CORES=$(EQUIV_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_LIB_FILES="$(call equiv_synth_libs,$(1))" \
	SYNTH_LEF_FILES="$(call asap7_lefs,$(call synth_vts,$(1))) $($(1)_MACRO_LEFS)" \
	VERILOG_FILES="$($(1)_VERILOG)" SDC_FILE=$($(1)_SDC) SCAN_ENABLE_FREE=1 \
	EQUIV_STAGES_DIR=$(EQUIV_DIR)/$(1)/in/stages \
	$(GATESYN) tools/equiv_synth.tcl > $(EQUIV_DIR)/$(1)/synth/synth.log 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/$(1)/synth/synth.log; exit 1; } && \
	test -s $$@

$(EQUIV_DIR)/$(1)/in/ref.v: $($(1)_VERILOG) $($(1)_MACRO_LIBS)
	@echo "$(1): reference" && mkdir -p $(EQUIV_DIR)/$(1)/in && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call equiv_synth_libs,$(1))) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	    --findings $(EQUIV_DIR)/$(1)/ref.findings -o $$@ $($(1)_VERILOG) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; } && \
	grep -v -E "^(wire|memory|module|file|box) " $(EQUIV_DIR)/$(1)/ref.findings | sed 's/^/$(1): finding /'

# Copy the netlist on every call, since the variable may name another one
$(EQUIV_DIR)/$(1)/in/net.v: $($(1)_EQUIV_NETLIST) tools/equiv_netlist.py FORCE
	@echo "$(1): netlist copy of $($(1)_EQUIV_NETLIST)" && mkdir -p $(EQUIV_DIR)/$(1)/in && \
	$(PYTHON) tools/equiv_netlist.py $$< $$@ $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

# The stages only guide the search, but they guide it best from the netlist that was routed
.PHONY: equiv-$(1)-synth-note
equiv-$(1)-synth-note: $(EQUIV_DIR)/$(1)/in/stages/hints.lec
	@cmp -s $(EQUIV_DIR)/$(1)/synth/$(1).v $($(1)_EQUIV_SYNTH) && \
	    echo "$(1): the stages come from the same synthesis netlist as $($(1)_EQUIV_SYNTH)" || \
	    echo "$(1): note: the synthesis netlist differs from $($(1)_EQUIV_SYNTH), so the stages guide less"
endef
$(foreach level,acl_slice acl_top,$(eval $(call equiv_level,$(level))))

.PHONY: equiv equiv-slice equiv-top equiv-case

equiv: equiv-slice equiv-top

equiv-slice: $(addprefix $(EQUIV_DIR)/acl_slice/in/,stages/hints.lec ref.v net.v) equiv-acl_slice-synth-note
	@$(call equiv_job,acl_slice,acl_slice) && $(call equiv_run,acl_slice,acl_slice,0)

equiv-top: $(addprefix $(EQUIV_DIR)/acl_top/in/,stages/hints.lec ref.v net.v) equiv-acl_top-synth-note
	@$(call equiv_job,acl_top,acl_top) && $(call equiv_run,acl_top,acl_top,0)

# The slice netlist with one gate changed must be found unequal
equiv-case: $(addprefix $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)/in/,stages/hints.lec ref.v net.v)
	@echo "$(EQUIV_CASE_LEVEL)_case: netlist with one gate changed" && \
	rm -rf $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)_case && mkdir -p $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)_case/in && \
	cp -r $(addprefix $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)/in/,stages ref.v ref.v.boxes) \
	    $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)_case/in && \
	$(PYTHON) tools/equiv_netlist.py $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)/in/net.v \
	    $(EQUIV_DIR)/$(EQUIV_CASE_LEVEL)_case/in/net.v --swap-cell $(EQUIV_CASE_SWAP) && \
	$(call equiv_job,$(EQUIV_CASE_LEVEL),$(EQUIV_CASE_LEVEL)_case) && \
	$(call equiv_run,$(EQUIV_CASE_LEVEL),$(EQUIV_CASE_LEVEL)_case,1)
