IR_DB ?= $(BUILD)/final/rockjumper.odb
IR_SPEF ?= $(BUILD)/final/rockjumper.spef
IR_DIR ?= $(BUILD)/power
IR_CURRENT_SCALE ?= 1
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/rockjumper.limits.toml)
SHIFT_STEPS ?= 300
SHIFT_SEED ?= 1
SHIFT_VCD ?= $(IR_DIR)/shift/shift.vcd
SHIFT_SCOPE ?= shift_tb/dut
SHIFT_WORKLOAD = shift, random data through all six chains for $(SHIFT_STEPS) steps at the shift rate
FUNC_VCD ?= $(IR_DIR)/func/func.vcd
FUNC_SCOPE ?= replay_tb/dut
FUNC_TEST ?= +test=workload
FUNC_WORKLOAD = func, the bench's $(patsubst +%,%,$(FUNC_TEST)) run replayed on the netlist

.PHONY: shift-vcd func-vcd ir-shift ir-func

# the routed database and its extraction are read, never built here
ir_inputs = for file in "$(IR_DB)" "$(IR_SPEF)" $(1); do \
  test -s "$$file" || { echo "IR FAIL: input '$$file' is missing or empty"; exit 1; }; \
done

# random data through all six chains, on the netlist whose chains the flush has just checked
shift-vcd:
	@$(call ir_inputs,$(SCAN_CHAINS))
	$(MAKE) scan-flush SCAN_DB=$(IR_DB) SCAN_SIM_DIR=$(IR_DIR)/scan_sim
	@mkdir -p $(IR_DIR)/shift $(dir $(SHIFT_VCD))
	iverilog -g2012 -s shift_tb -I $(IR_DIR)/scan_sim -o $(IR_DIR)/shift/shift_tb.vvp tests/power/shift_tb.v \
	  tests/scan/sram_models.v $(IR_DIR)/scan_sim/models.v $(IR_DIR)/scan_sim/netlist.v
	vvp -n $(IR_DIR)/shift/shift_tb.vvp +steps=$(SHIFT_STEPS) +seed=$(SHIFT_SEED) +vcd=$(SHIFT_VCD) \
	  | tee $(IR_DIR)/shift/shift.log
	grep -q "^SHIFT WORKLOAD PASS" $(IR_DIR)/shift/shift.log

# the bench's workload run on the RTL gives the pins' stimulus, which is replayed on the netlist in Icarus
# Verilator takes an hour over the flat netlist's one large evaluation file, while the RTL bench builds in minutes. The
# bond pads' inout pins would be driven from input ports there, so the RTL's pad models take them as inputs.
# The bench's test sequence becomes one coroutine of about 530,000 lines, which gcc had not compiled at -O1 after
# 80 minutes; at -O0 the build takes 2 minutes and the workload run 6 seconds.
func-vcd:
	@$(call ir_inputs)
	$(MAKE) scan-flush SCAN_DB=$(IR_DB) SCAN_SIM_DIR=$(IR_DIR)/scan_sim
	@mkdir -p $(IR_DIR)/func $(dir $(FUNC_VCD))
	sed 's/^  inout pad;$$/  input pad;/' $(IR_DIR)/scan_sim/models.v > $(IR_DIR)/func/models.v
	verilator --cc --main --exe --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module rockjumper_tb \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 -Mdir $(IR_DIR)/func/obj -o bench \
	  $$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tests/power/port_dump.sv tests/scan/sram_models.v $(IR_DIR)/func/models.v > $(IR_DIR)/func/verilate.log 2>&1
	$(MAKE) -s -C $(IR_DIR)/func/obj -f Vrockjumper_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(IR_DIR)/func/compile.log 2>&1
	$(IR_DIR)/func/obj/bench +verilator+seed+1 $(FUNC_TEST) +period_ns=7.2727 +ports_vcd=$(IR_DIR)/func/ports.vcd \
	  | tee $(IR_DIR)/func/bench.log
	grep -q "^BENCH PASS" $(IR_DIR)/func/bench.log
	python3 tests/power/replay.py --vcd $(IR_DIR)/func/ports.vcd --out $(IR_DIR)/func/stimulus.vh
	iverilog -g2012 -s replay_tb -I $(IR_DIR)/func -o $(IR_DIR)/func/replay.vvp tests/power/replay_tb.v \
	  tests/scan/sram_models.v $(IR_DIR)/scan_sim/models.v $(IR_DIR)/scan_sim/netlist.v
	vvp -n $(IR_DIR)/func/replay.vvp +vcd=$(FUNC_VCD) | tee $(IR_DIR)/func/replay.log
	grep -q "^REPLAY PASS" $(IR_DIR)/func/replay.log

# power in one session and the grid in another, which reads no Liberty; each fails unless it prints its last line
# $(4)/summary.rpt states the workload's power, the drop on each rail and where the worst drop lies
ir_drop = mkdir -p $(4); rm -f $(4)/instances.tsv $(4)/summary.rpt; \
  $(call ir_inputs,$(1) $(3)); \
  echo "workload: $(5)" > $(4)/summary.rpt; \
  $(6) \
  export IR_DB=$(IR_DB) IR_DIR=$(4) IR_REPORT=$(4)/summary.rpt; \
  IR_SPEF=$(IR_SPEF) IR_VCD=$(1) IR_SCOPE=$(2) IR_SDC=$(3) $(OPENROAD) flow/power_report.tcl > $(4)/power.log 2>&1 || true; \
  grep -E "^(activity|parasitics|power|POWER FAIL)|Error" $(4)/power.log; \
  grep -q "^POWER DONE" $(4)/power.log || { echo "IR FAIL: no power figure"; exit 1; }; \
  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_CURRENT_SCALE=$(IR_CURRENT_SCALE) $(OPENROAD) flow/ir_drop.tcl > $(4)/ir.log 2>&1 || true; \
  grep -E "^(grid|resistances|VDD fed|VSS fed|drop|IR )|Error" $(4)/ir.log; \
  if grep -E "PSM-007[123]" $(4)/ir.log; then echo "IR FAIL: the solver placed sources of its own"; exit 1; fi; \
  grep -q "^IR PASS" $(4)/ir.log || { grep -q "^IR FAIL" $(4)/ir.log || echo "IR FAIL: the check did not finish"; exit 1; }

# share of flops that change per shift pulse, over the window of the dump
shift_toggles = python3 tests/power/shift_toggles.py --vcd $(SHIFT_VCD) --netlist $(IR_DIR)/scan_sim/netlist.v \
  --chains $(SCAN_CHAINS) --steps $(SHIFT_STEPS) | tee $(IR_DIR)/ir_shift/toggles.rpt; \
  grep "^shift toggles" $(IR_DIR)/ir_shift/toggles.rpt >> $(IR_DIR)/ir_shift/summary.rpt;

ir-shift: $(if $(filter command line,$(origin SHIFT_VCD)),,shift-vcd)
	@$(call ir_drop,$(SHIFT_VCD),$(SHIFT_SCOPE),constraints/shift.sdc,$(IR_DIR)/ir_shift,$(SHIFT_WORKLOAD),$(shift_toggles))

ir-func: $(if $(filter command line,$(origin FUNC_VCD)),,func-vcd)
	@$(call ir_drop,$(FUNC_VCD),$(FUNC_SCOPE),constraints/func.sdc,$(IR_DIR)/ir_func,$(FUNC_WORKLOAD))
