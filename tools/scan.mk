# scan shift through every chain of the stitched netlist
SCAN_DIR = $(KIT_BUILD)/scan
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_DB ?= $(PLACED)
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(SCAN_DIR)/rsc.v

.PHONY: scan-check

$(SCAN_DIR)/rsc.v: $(SCAN_STAGE)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(SCAN_DB)) $(abspath $@) > $(SCAN_DIR)/netlist.tcl
	$(LAYOUT_SCRIPT) $(SCAN_DIR)/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# The cell models get one unit of delay on each flop and none on clock gates and buffers, so that
# no flop behind a gate takes its neighbour's new value in the same time step.
scan-check: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/stimulus.txt $(SCAN_DIR)/response.txt
	python3 scripts/scan_shift_check.py stimulus --chains $(SCAN_CHAINS) --work $(SCAN_DIR)
	$(POPPY) sim --top scan_shift_tb --seed 1 --threads $(THREADS) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
	  $(GATE_MODELS) tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) +stimulus=$(SCAN_DIR)/stimulus.txt \
	  +response=$(SCAN_DIR)/response.txt +cycles=$$(cat $(SCAN_DIR)/cycles.txt) > $(SCAN_DIR)/shift.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	python3 scripts/scan_shift_check.py judge --chains $(SCAN_CHAINS) --work $(SCAN_DIR)
