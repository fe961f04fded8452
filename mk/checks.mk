CHECK_DB ?= $(BUILD)/cts/rockjumper.odb
CHECK_DIR ?= $(dir $(CHECK_DB))checks
SKEW_MODES ?= func capture shift
SKEW_CORNERS ?= slow fast
SPEF_SLOW ?=
SPEF_FAST ?=
# set to 1 for a database that holds its global routes
GLOBAL_ROUTING ?=

.PHONY: check-skew check-hold-share

# one session for each mode and corner, so that a divided clock's latency never mixes two corners
check-skew:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in $(SKEW_MODES); do \
	  for corner in $(SKEW_CORNERS); do \
	    case $$corner in slow) spef="$(SPEF_SLOW)";; fast) spef="$(SPEF_FAST)";; esac; \
	    log=$(CHECK_DIR)/skew_$${mode}_$$corner.log; \
	    CHECK_DB=$(CHECK_DB) MODE=$$mode CORNER=$$corner SPEF=$$spef GLOBAL_ROUTING=$(GLOBAL_ROUTING) \
	      $(OPENROAD) -log $$log flow/check_skew.tcl > /dev/null 2>&1 || failed=1; \
	    grep -v -E "^(\[|$$)" $$log || true; \
	    grep -q "^PASS" $$log || { failed=1; \
	      grep -q "^FAIL" $$log || echo "FAIL skew $$mode $$corner: the check did not finish"; }; \
	  done; \
	done; \
	exit $$failed

check-hold-share:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	log=$(CHECK_DIR)/hold_share.log; \
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $$log flow/check_hold_share.tcl > /dev/null 2>&1 || status=1; \
	grep -v -E "^(\[|$$)" $$log || true; \
	grep -q "^PASS" $$log || { grep -q "^FAIL" $$log || echo "FAIL hold share: the check did not finish"; exit 1; }; \
	exit $$status

# what-if: the final database timed with the kit's standard-cell Liberty (revision 0.1.4) beside the platform's
# (revision 0.1.3), which the flow and the sign-off use; one mode and corner a session
KIT_LIBERTY_DIR ?= $(BUILD)/final/kit_liberty
.PHONY: timing-kit-liberty
timing-kit-liberty:
	test -s $(BUILD)/final/rockjumper.odb || { echo "timing-kit-liberty: no final database"; exit 1; }
	rm -rf $(KIT_LIBERTY_DIR)
	@for libs in platform kit; do \
	  case $$libs in platform) dir=$(STDCELL_LIBS);; kit) dir=$(KIT_STDCELL_LIBS);; esac; \
	  for mode in $(ECO_MODES); do \
	    mkdir -p $(KIT_LIBERTY_DIR)/$$libs/$$mode; \
	    for corner in slow fast; do \
	      STDCELL_LIBS=$$dir STAGE_DIR=$(KIT_LIBERTY_DIR)/$$libs/$$mode INPUT_DB=$(BUILD)/final/rockjumper.odb \
	        CORNER=$$corner SDC=constraints/$$mode.sdc PARASITICS=$(BUILD)/final/rockjumper_$$corner.spef \
	        $(OPENROAD) -log $(KIT_LIBERTY_DIR)/$$libs/$$mode/timing_$$corner.log flow/corner_report.tcl > /dev/null; \
	      sed "s/^/$$libs $$mode /" $(KIT_LIBERTY_DIR)/$$libs/$$mode/timing_$$corner.rpt \
	        | tee -a $(KIT_LIBERTY_DIR)/summary.rpt; \
	    done; \
	  done; \
	done

# rtl reset-domain crossings into the counters that rst_n alone clears, with the counters' masks held asserted,
# and the synchronizers in front of the masks where a reset is applied from another clock
RESET_CHECK_DIR ?= $(BUILD)/reset_crossings
# another rtl folder in place of rtl/, for a release or a mutant
RESET_CHECK_RTL ?=
.PHONY: check-reset-crossings
check-reset-crossings:
	@mkdir -p $(RESET_CHECK_DIR)
	@python3 flow/check_reset_crossings.py --out $(RESET_CHECK_DIR) $(if $(RESET_CHECK_RTL),--rtl $(RESET_CHECK_RTL)) \
	  | tee $(RESET_CHECK_DIR)/result.log

# TopMetal2 wide-line spacing (the kit's rule TM2.bR) on the GDS, which the kit's deck does not report
WIDE_SPACING_GDS ?= $(BUILD)/final/rockjumper.gds
WIDE_SPACING_DIR ?= $(BUILD)/final/checks
WIDE_SPACING_CASES ?= tests/cases/wide_spacing
WIDE_SPACING_CASE_DIR ?= build/cases/wide_spacing
.PHONY: check-wide-spacing check-wide-spacing-case

check-wide-spacing:
	@mkdir -p $(WIDE_SPACING_DIR)
	@klayout -b -r flow/check_wide_spacing.py -rd gds=$(WIDE_SPACING_GDS) -rd top=$(DESIGN) \
	  -rd report=$(WIDE_SPACING_DIR)/wide_spacing_findings.txt > $(WIDE_SPACING_DIR)/wide_spacing.log 2>&1 || true
	@cat $(WIDE_SPACING_DIR)/wide_spacing.log
	@tail -1 $(WIDE_SPACING_DIR)/wide_spacing.log | grep -q "^PASS wide-spacing" || { \
	  tail -1 $(WIDE_SPACING_DIR)/wide_spacing.log | grep -q "^FAIL wide-spacing" \
	  || echo "FAIL wide-spacing: the check did not finish"; exit 1; }

# Each case must end as cases.txt expects: a pass, a failure with that many findings, or a failure to read it.
check-wide-spacing-case:
	@rm -rf $(WIDE_SPACING_CASE_DIR)
	@klayout -b -r $(WIDE_SPACING_CASES)/write_cases.py -rd cases=$(WIDE_SPACING_CASES)/cases.txt \
	  -rd out=$(WIDE_SPACING_CASE_DIR)
	@test -s $(WIDE_SPACING_CASE_DIR)/expected.txt || { echo "check-wide-spacing-case: no cases written"; exit 1; }
	@status=0; \
	while read -r name expected; do \
	  last=$$({ klayout -b -r flow/check_wide_spacing.py -rd gds=$(WIDE_SPACING_CASE_DIR)/$$name.gds -rd top=top \
	    < /dev/null 2>&1 || true; } | tail -1); \
	  case $$expected in \
	    0) pattern="^PASS wide-spacing";; \
	    error) pattern="^FAIL wide-spacing: [^0-9]";; \
	    *) pattern="^FAIL wide-spacing: $$expected TopMetal2 pairs";; \
	  esac; \
	  if echo "$$last" | grep -q "$$pattern"; then echo "as expected ($$expected) $$name: $$last"; \
	  else echo "NOT AS EXPECTED ($$expected) $$name: $$last"; status=1; fi; \
	done < $(WIDE_SPACING_CASE_DIR)/expected.txt; \
	test $$status = 0 && echo "check-wide-spacing-case: every outcome as expected"; \
	exit $$status
