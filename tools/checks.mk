# Tool steps of the project's own checks

CHECKS_DIR ?= build/checks
CHECK_TOP_GRT_ODB ?= build/acl_top/results/5_1_grt.odb
CHECK_CONGESTION_REPORT = $(CHECKS_DIR)/acl_top_congestion.rpt

flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $($(1)_CONFIG) $(dir $($(1)_CONFIG))route.mk)

# Congestion of the top's final global route, per gcell edge
# Reload the routes of 5_1_grt.odb rather than read the flow's own report, which laypnr writes only where edges
# overflow, so that a clean run and a lost report can't look alike. The dump is renamed only when laypnr ends
# without error, so a partial one never passes.
$(CHECK_CONGESTION_REPORT): $(CHECK_TOP_GRT_ODB) flow/top/congestion.tcl flow/top/route_layers.tcl flow/top/route.mk \
    $(acl_top_CONFIG)
	@echo "acl_top: congestion of the global route in $(CHECK_TOP_GRT_ODB)" && mkdir -p $(CHECKS_DIR) && \
	rm -f $@ $@.part && \
	CONGESTION_ODB=$(CHECK_TOP_GRT_ODB) CONGESTION_REPORT=$(abspath $@.part) \
	MIN_ROUTING_LAYER=$(call flow_setting,acl_top,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,acl_top,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call flow_setting,acl_top,MIN_CLK_ROUTING_LAYER) \
	$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/top/congestion.tcl > $(CHECKS_DIR)/acl_top_congestion.log 2>&1 || \
	    { tail -5 $(CHECKS_DIR)/acl_top_congestion.log; exit 1; } && \
	grep "^congestion:" $(CHECKS_DIR)/acl_top_congestion.log && mv $@.part $@

# Setup slack of the counter groups' add and bypass paths, on sign-off's extracted wires at SS
COUNTER_PATHS_REPORT = $(CHECKS_DIR)/counter_paths.txt
COUNTER_PATHS_SPEF ?= build/signoff/acl_top/parasitics/SS.spef

.PHONY: counter-paths

counter-paths: build/acl_top/stamps/final.done
	@test -s $(COUNTER_PATHS_SPEF) || { echo "counter-paths: FAIL no extracted wires in $(COUNTER_PATHS_SPEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR) && rm -f $(COUNTER_PATHS_REPORT) && \
	COUNTER_ODB=build/acl_top/results/6_final.odb COUNTER_SPEF=$(COUNTER_PATHS_SPEF) COUNTER_SDC=$(acl_top_SDC) \
	COUNTER_CORNER=slow COUNTER_LIB_FILES="$(call asap7_libs,SS,$(call vts,acl_top)) $(acl_top_SLOW_MACRO_LIBS)" \
	$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/top/counter_paths.tcl > $(COUNTER_PATHS_REPORT).part 2>&1 || \
	    { tail -5 $(COUNTER_PATHS_REPORT).part; exit 1; } && \
	mv $(COUNTER_PATHS_REPORT).part $(COUNTER_PATHS_REPORT) && grep "^counter path" $(COUNTER_PATHS_REPORT)
