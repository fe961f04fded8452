PLACED_DB ?= $(BUILD)/place/rockjumper.odb
FLOORPLAN_DB ?= $(BUILD)/floorplan/rockjumper.odb
MODES := func capture shift

.PHONY: ci ci-function ci-constraints ci-early ci-targets ci-scan ci-xcheck ci-resets ci-wide-spacing
ci: ci-function ci-flow ci-constraints ci-early ci-targets ci-scan ci-xcheck ci-resets ci-wide-spacing

ci-function:
	signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# every mode's constraints on the placed database: no name that matches nothing, no unconstrained endpoint
ci-constraints: ci-flow
	mkdir -p build/ci/constraints
	for mode in $(MODES); do \
	  CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/$$mode.sdc \
	    openroad -no_init -no_splash -exit -threads 2 flow/check_constraints.tcl \
	    > build/ci/constraints/$$mode.log 2>&1 || { grep -E "^(FAIL|  |Error)" build/ci/constraints/$$mode.log; exit 1; }; \
	  grep "^PASS" build/ci/constraints/$$mode.log; \
	done

ci-early: ci-flow
	signoff run signoff/rockjumper.toml --early $(PLACED_DB) --out build/ci/early

ci-targets: ci-flow
	openroad -no_init -no_splash -exit -python flow/check_targets.py --floorplan $(FLOORPLAN_DB) $(PLACED_DB)

# flush, capture and unload of every chain on the placed netlist
ci-scan: ci-flow
	$(MAKE) scan-flush

ci-xcheck:
	$(MAKE) xcheck

ci-resets:
	$(MAKE) check-reset-crossings

# the TopMetal2 wide-line spacing check on its hand-written cases
ci-wide-spacing:
	$(MAKE) check-wide-spacing-case
