SCAN_DB ?= $(BUILD)/place/rockjumper.odb
SCAN_CHAINS ?= $(BUILD)/global_place/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_BREAK ?=
SCAN_FINAL_DB ?= $(BUILD)/final/rockjumper.odb
SCAN_FINAL_DIR ?= $(BUILD)/scan_sim_final

.PHONY: scan-netlist scan-flush scan-flush-final

scan-netlist:
	@mkdir -p $(SCAN_SIM_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_SIM_DIR)/rockjumper.v $(OPENROAD) -log $(SCAN_SIM_DIR)/netlist.log tests/scan/netlist.tcl > /dev/null

# flush, capture and unload of every chain at scan input delays of 0 and 9 ns; SCAN_BREAK ties one cell's scan input low
scan-flush: scan-netlist
	python3 tests/scan/scan_sim.py --netlist $(SCAN_SIM_DIR)/rockjumper.v --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR) \
	  $(if $(SCAN_BREAK),--break '$(SCAN_BREAK)')

# the same flush on the routed netlist, with its clock tree, hold buffers and renamed nets
scan-flush-final:
	$(MAKE) scan-flush SCAN_DB=$(SCAN_FINAL_DB) SCAN_SIM_DIR=$(SCAN_FINAL_DIR)
