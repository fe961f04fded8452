SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build/flow
SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || echo rtl/rockjumper_pkg.sv $(filter-out rtl/rockjumper_pkg.sv,$(sort $(wildcard rtl/*.sv))))

include flow/settings.mk

# Targets that read the final database use the thread count it was built with, since THREADS is in every stage's
# key and another count would rebuild the stages under them.
FINAL_READERS := views picture final-checks check-em check-targets-final check-skew check-hold-share timing-kit-liberty
BUILT_THREADS := $(shell cat $(BUILD)/final/threads 2>/dev/null)
ifneq ($(filter $(FINAL_READERS),$(MAKECMDGOALS)),)
ifneq ($(BUILT_THREADS),)
ifeq ($(origin THREADS),command line)
ifneq ($(THREADS),$(BUILT_THREADS))
$(error $(BUILD)/final was built with THREADS=$(BUILT_THREADS); run $(filter $(FINAL_READERS),$(MAKECMDGOALS)) with that count or none)
endif
endif
THREADS := $(BUILT_THREADS)
endif
endif

export THREADS SDC RTL_FILES
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# the sign-off times the standard cells with the platform's Liberty (revision 0.1.3), so the flow does too
export STDCELL_LIBS := $(PLATFORM_DIR)/lib
KIT_STDCELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := PYTHONPATH=$(CURDIR)/flow openroad -no_init -no_splash -exit -python -threads $(THREADS)

.PHONY: all synth floorplan scan pdn global_place place ci-flow model clean FORCE
all: place

synth: $(BUILD)/synth/rockjumper.v
floorplan: $(BUILD)/floorplan/rockjumper.odb
scan: $(BUILD)/scan/rockjumper.odb
pdn: $(BUILD)/pdn/rockjumper.odb
global_place: $(BUILD)/global_place/rockjumper.odb
place: $(BUILD)/place/rockjumper.odb

.PHONY: cts global_route
cts: $(BUILD)/cts/rockjumper.odb
global_route: $(BUILD)/global_route/rockjumper.odb

# the flow in ci ends with the legal placement that the checks read
ci-flow: place

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# stage keys
# Each stage keeps a hash of its scripts, settings and the key of the stage before it. The key file is rewritten
# only when the hash changes, so a stage reruns on a change of content and never on a file's date alone.
INPUTS_synth = $(RTL_FILES) flow/synth.tcl
INPUTS_floorplan = $(BUILD)/synth/key flow/common.tcl flow/floorplan.tcl flow/floorplan.py flow/pads.py flow/macros.py
INPUTS_scan = $(BUILD)/floorplan/key flow/common.tcl flow/scan.tcl
INPUTS_pdn = $(BUILD)/scan/key flow/common.tcl flow/pdn.tcl
INPUTS_global_place = $(BUILD)/pdn/key flow/common.tcl flow/global_place.tcl $(SDC_FILES) $(SCAN_STITCH)
INPUTS_place = $(BUILD)/global_place/key flow/common.tcl flow/spares.py flow/macros.py flow/place.tcl $(SDC_FILES)
INPUTS_cts = $(BUILD)/place/key flow/common.tcl flow/clocks.tcl flow/cts.tcl flow/cts_crossings.tcl \
  flow/cts_test_modes.tcl flow/timing_report.tcl $(SDC_FILES) constraints/capture.sdc constraints/shift.sdc
INPUTS_global_route = $(BUILD)/cts/key flow/common.tcl flow/clocks.tcl flow/global_route.tcl flow/corner_report.tcl \
  $(SDC_FILES)
SETTINGS_global_place += SDC
SETTINGS_place += SDC
SETTINGS_cts += SDC
SETTINGS_global_route += SDC
SETTINGS_common = THREADS STDCELL_LIBS
SDC_FILES = $(wildcard $(SDC) $(dir $(SDC))*.tcl)

$(BUILD)/floorplan/key: $(BUILD)/synth/key
$(BUILD)/scan/key: $(BUILD)/floorplan/key
$(BUILD)/pdn/key: $(BUILD)/scan/key
$(BUILD)/global_place/key: $(BUILD)/pdn/key
$(BUILD)/place/key: $(BUILD)/global_place/key
$(BUILD)/cts/key: $(BUILD)/place/key
$(BUILD)/global_route/key: $(BUILD)/cts/key

$(BUILD)/%/key: FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_$*); do echo "$$file"; cat "$$file"; done; \
	  printf '%s\n' $(foreach v,$(SETTINGS_common) $(SETTINGS_$*),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* inputs changed"; fi

# a constraint that matches nothing shows only as a warning of the timer
check_constraints = if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1); then \
  echo "constraints match nothing"; rm -f $(@D)/rockjumper.odb; exit 1; fi

# each corner is timed in a session of its own, with global-route parasitics or a SPEF file
corner_reports = for corner in slow fast; do \
  STAGE_DIR=$(@D) INPUT_DB=$@ CORNER=$$corner PARASITICS=$(1) $(OPENROAD) -log $(@D)/timing_$$corner.log \
    flow/corner_report.tcl; \
  done

# stages
$(BUILD)/synth/rockjumper.v: $(BUILD)/synth/key
	STAGE_DIR=$(@D) yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	grep -E " cells$$|Chip area" $(@D)/stat_logic.rpt

$(BUILD)/floorplan/rockjumper.odb: $(BUILD)/floorplan/key | $(BUILD)/synth/rockjumper.v
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/rockjumper.v $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl
	STAGE_DIR=$(@D) $(OPENROAD_PYTHON) flow/floorplan.py $(@D)/netlist.odb $@.tmp 2>&1 | tee $(@D)/floorplan_py.log
	mv $@.tmp $@

$(BUILD)/scan/rockjumper.odb: $(BUILD)/scan/key | $(BUILD)/floorplan/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/floorplan/rockjumper.odb $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

$(BUILD)/pdn/rockjumper.odb: $(BUILD)/pdn/key | $(BUILD)/scan/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/scan/rockjumper.odb $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(BUILD)/global_place/rockjumper.odb: $(BUILD)/global_place/key | $(BUILD)/pdn/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/pdn/rockjumper.odb $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl
	$(call check_constraints,$(@D)/global_place.log)

# spare groups go in on the global placement, so that legalization and repair place everything around them
$(BUILD)/place/rockjumper.odb: $(BUILD)/place/key | $(BUILD)/global_place/rockjumper.odb
	$(OPENROAD_PYTHON) flow/spares.py $(BUILD)/global_place/rockjumper.odb $(@D)/spares.odb 2>&1 | tee $(@D)/spares.log
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/spares.odb $(OPENROAD) -log $(@D)/place.log flow/place.tcl
	$(call check_constraints,$(@D)/place.log)

# the stage repairs at both corners in one session, and each corner is then reported in a session of its own
$(BUILD)/cts/rockjumper.odb: $(BUILD)/cts/key | $(BUILD)/place/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/place/rockjumper.odb $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	$(call check_constraints,$(@D)/cts.log)
	for corner in slow fast; do \
	  STAGE_DIR=$(@D) INPUT_DB=$@ CORNER=$$corner $(OPENROAD) -log $(@D)/timing_$$corner.log flow/timing_report.tcl; \
	done

$(BUILD)/global_route/rockjumper.odb: $(BUILD)/global_route/key | $(BUILD)/cts/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/cts/rockjumper.odb $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl
	$(call check_constraints,$(@D)/global_route.log)
	grep -A12 "Final congestion report" $(@D)/global_route.log | grep -E "^Total" | awk '{print "overflow", $$NF}' \
	  >> $(@D)/global_route.rpt
	$(call corner_reports,global_route)

# routing and tape-out
.PHONY: detail_route eco final gds signoff picture
detail_route: $(BUILD)/detail_route/rockjumper.odb
eco: $(BUILD)/eco/rockjumper.odb
final: $(BUILD)/final/rockjumper.odb
gds: $(BUILD)/final/rockjumper.gds

INPUTS_detail_route = $(BUILD)/global_route/key flow/common.tcl flow/layer_rc.tcl flow/detail_route.tcl $(SDC_FILES)
INPUTS_eco = $(BUILD)/detail_route/key flow/common.tcl flow/clocks.tcl flow/eco.tcl flow/corner_report.tcl \
  $(SDC_FILES) $(foreach mode,$(ECO_MODES),constraints/$(mode).sdc)
SETTINGS_eco = DONT_USE_CELLS GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_MAX_ITERATIONS EXTRACT_CUT_OHMS EXTRACT_RULES \
  EXTRACT_CAP_SCALE ECO_MODES ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DELAY_CELL ECO_DELAY_LIMIT \
  ECO_DELAY_SETUP_SLACK ECO_SLEW_BUFFER ECO_SRAM_LOAD HALO_PIN_EDGE ECO_CROSSING_CORNERS ECO_CROSSING_HOLD_MARGIN FILL_CELLS ANTENNA_CELL DRT_ANTENNA_ROUNDS DRT_ANTENNA_MARGIN SDC
INPUTS_final = $(BUILD)/eco/key flow/common.tcl flow/clocks.tcl flow/antenna_eco.tcl flow/final.tcl \
  flow/corner_report.tcl $(SDC_FILES)
INPUTS_gds = $(BUILD)/final/key flow/stream.py flow/fill.py
SETTINGS_final += SDC
SETTINGS_gds = DESIGN MACROS BONDPAD_MASTER
$(BUILD)/detail_route/key: $(BUILD)/global_route/key
$(BUILD)/eco/key: $(BUILD)/detail_route/key
$(BUILD)/final/key: $(BUILD)/eco/key
$(BUILD)/gds/key: $(BUILD)/final/key

$(BUILD)/detail_route/rockjumper.odb: $(BUILD)/detail_route/key | $(BUILD)/global_route/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/global_route/rockjumper.odb $(OPENROAD) -log $(@D)/detail_route.log \
	  flow/detail_route.tcl
	grep "^Total wire length =" $(@D)/detail_route.log | tail -1 >> $(@D)/detail_route.rpt

# The route step writes the stage's database, which is moved back to round.odb at once, so that the stage's
# database appears only when every round and report is done and a stage cut off between rounds is redone whole.
# The delay ahead of the ungated registers is matched to the routed trees first. The routed database is then
# repaired in one round a mode, each on a fresh extraction, then the crossings between
# core_clk and half_clk at one corner a session, and the nets that the rounds touched are routed in one detailed
# route. Each mode and corner is timed in a session of its own.
eco_step = ECO_STEP=$(1) STAGE_DIR=$(@D) INPUT_DB=$(2) OUTPUT_DB=$(@D)/round.odb SPEF_PREFIX=$(@D)/$(3) \
  $(OPENROAD) -log $(@D)/$(4).log flow/eco.tcl
$(BUILD)/eco/rockjumper.odb: $(BUILD)/eco/key | $(BUILD)/detail_route/rockjumper.odb
	cp $(BUILD)/detail_route/rockjumper.odb $(@D)/round.odb
	rm -f $(@D)/eco.rpt
	set -e; for round in $$(seq $(ECO_ROUNDS)); do \
	  $(call eco_step,extract,$(@D)/round.odb,round,extract_clocks_$$round); \
	  SDC=constraints/func.sdc $(call eco_step,clocks,$(@D)/round.odb,round,clocks_$$round); \
	  grep -E "^(group|ungated)" $(@D)/clocks_$$round.log | sed "s/^/round $$round /" >> $(@D)/eco.rpt; \
	  for mode in $(ECO_MODES); do \
	    $(call eco_step,extract,$(@D)/round.odb,round,extract_$${mode}_$$round); \
	    SDC=constraints/$$mode.sdc MODE=$$mode \
	      $(call eco_step,repair,$(@D)/round.odb,round,repair_$${mode}_$$round); \
	    $(call check_constraints,$(@D)/repair_$${mode}_$$round.log); \
	  done; \
	  for corner in $(ECO_CROSSING_CORNERS); do \
	    $(call eco_step,extract,$(@D)/round.odb,round,extract_crossings_$${corner}_$$round); \
	    SDC=constraints/func.sdc MODE=func ECO_CORNER=$$corner \
	      $(call eco_step,repair,$(@D)/round.odb,round,repair_crossings_$${corner}_$$round); \
	    $(call check_constraints,$(@D)/repair_crossings_$${corner}_$$round.log); \
	  done; \
	  $(call eco_step,route,$(@D)/round.odb,round,route_$$round); \
	  sed "s/^/round $$round /" $(@D)/route.rpt >> $(@D)/eco.rpt; \
	  mv $@ $(@D)/round.odb; \
	done
	$(call eco_step,extract,$(@D)/round.odb,rockjumper,extract)
	for mode in $(ECO_MODES); do \
	  mkdir -p $(@D)/$$mode; \
	  for corner in slow fast; do \
	    STAGE_DIR=$(@D)/$$mode INPUT_DB=$(@D)/round.odb CORNER=$$corner SDC=constraints/$$mode.sdc \
	      PARASITICS=$(@D)/rockjumper_$$corner.spef $(OPENROAD) -log $(@D)/$$mode/timing_$$corner.log \
	      flow/corner_report.tcl; \
	    sed "s/^/$$mode /" $(@D)/$$mode/timing_$$corner.rpt >> $(@D)/eco.rpt; \
	  done; \
	done
	cp $(@D)/round.odb $@.tmp
	mv $@.tmp $@
	cat $(@D)/eco.rpt

# nets that the diode rounds leave over an antenna ratio are cut by a buffer and routed again first
$(BUILD)/final/rockjumper.odb: $(BUILD)/final/key | $(BUILD)/eco/rockjumper.odb
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/eco/rockjumper.odb OUTPUT_DB=$(@D)/antenna.odb $(OPENROAD) \
	  -log $(@D)/antenna.log flow/antenna_eco.tcl
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/antenna.odb $(OPENROAD) -log $(@D)/final.log flow/final.tcl
	$(call check_constraints,$(@D)/final.log)
	$(call corner_reports,$(@D)/rockjumper_$$corner.spef)
	echo $(THREADS) > $(@D)/threads

# layout picture of the final database, cells coloured by unit; it reads the database and never builds it
picture:
	test -s $(BUILD)/final/rockjumper.odb || { echo "picture: no final database in $(BUILD)/final"; exit 1; }
	PICTURE_DB=$(BUILD)/final/rockjumper.odb PICTURE_JSON=$(BUILD)/final/layout.json $(OPENROAD_PYTHON) flow/picture.py
	$(PYTHON_EXE) flow/picture_render.py $(BUILD)/final/layout.json $(BUILD)/final/layout.png 600

# the seal ring comes from the kit's generator, sized to the die; its width parameter runs along y
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(BUILD)/final/rockjumper.gds: $(BUILD)/gds/key | $(BUILD)/final/rockjumper.odb
	size=$$(grep -m1 DIEAREA $(BUILD)/final/rockjumper.def | awk '{print $$7 / 1000, $$8 / 1000}'); \
	$(KLAYOUT_KIT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$${size#* } -rd height=$${size% *} -rd output=$(CURDIR)/$(@D)/sealring.gds > $(@D)/sealring.log 2>&1
	klayout -b -r flow/stream.py -rd def_file=$(BUILD)/final/rockjumper.def -rd top=$(DESIGN) \
	  -rd seal=$(@D)/sealring.gds -rd output=$(@D)/unfilled.gds > $(@D)/stream.log 2>&1
	tail -1 $(@D)/stream.log
	klayout -b -r flow/fill.py -rd input=$(@D)/unfilled.gds -rd output=$(@D)/filled.gds 2>&1 | tee $(@D)/fill.log
	mv $(@D)/filled.gds $@

# Sign-off reads the paths of the default build. The project's own checks follow on the final database
# whatever the command found, and the target fails if either fails.
FINAL = $(BUILD)/final
.PHONY: final-checks check-targets-final
signoff: gds
	test "$(BUILD)" = build/flow
	status=0; \
	signoff run signoff/rockjumper.toml --record || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

final-checks:
	status=0; \
	for check in check-skew check-hold-share; do \
	  $(MAKE) $$check CHECK_DB=$(FINAL)/rockjumper.odb CHECK_DIR=$(FINAL)/checks \
	    SPEF_SLOW=$(FINAL)/rockjumper_slow.spef SPEF_FAST=$(FINAL)/rockjumper_fast.spef || status=1; \
	done; \
	$(MAKE) check-targets-final || status=1; \
	$(MAKE) scan-flush-final || status=1; \
	$(MAKE) ir-shift || status=1; \
	$(MAKE) check-em || status=1; \
	$(MAKE) check-wide-spacing || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# floorplan and scan targets on the final database
check-targets-final:
	@mkdir -p $(FINAL)/checks
	@status=0; \
	openroad -no_init -no_splash -exit -python -threads $(THREADS) flow/check_targets.py \
	  --floorplan $(BUILD)/floorplan/rockjumper.odb $(FINAL)/rockjumper.odb > $(FINAL)/checks/targets.log 2>&1 \
	  || status=1; \
	grep -E "^(FAIL|[0-9]+ failed)" $(FINAL)/checks/targets.log || { echo "FAIL targets: no result"; status=1; }; \
	exit $$status

include ci.mk
include $(wildcard mk/*.mk)
