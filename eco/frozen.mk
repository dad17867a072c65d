# Frozen table of the functional ECO

# The ECO's frozen table must be the one that its removed cells give
.PHONY: eco-frozen eco-frozen-case

eco-frozen: build/acl_top_eco/stamps/eco.done
	$(PYTHON) scripts/eco_frozen.py --removed build/acl_top_eco/reports/eco_removed_instances.txt \
	    --start build/acl_top/results/6_final.def --output build/acl_top_eco/frozen.toml
	@cmp -s build/acl_top_eco/frozen.toml signoff/acl_top_eco.frozen.toml || \
	    { echo "eco-frozen: FAIL signoff/acl_top_eco.frozen.toml differs from the table of this ECO"; \
	      diff build/acl_top_eco/frozen.toml signoff/acl_top_eco.frozen.toml | head -20; exit 1; }
	@echo "eco-frozen: PASS the committed table lists exactly the cells this ECO removed"

# The generator must refuse a list that names a cell twice
eco-frozen-case:
	@mkdir -p build/checks
	! $(PYTHON) scripts/eco_frozen.py --removed tests/cases/eco_frozen_bad/removed.txt \
	    --start build/acl_top/results/6_final.def --output build/checks/eco_frozen_case.toml > build/checks/eco_frozen_case.log 2>&1
	@grep -q "FAIL an instance is listed twice" build/checks/eco_frozen_case.log && \
	    echo "eco-frozen-case: failed as expected"
