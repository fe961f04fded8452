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
