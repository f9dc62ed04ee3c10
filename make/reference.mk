# IHP reference netlist
# The delivered reference is the synthesized IHP netlist with buffer trees on every net over the
# library's fan-out, slew or capacitance limit. Its file is replaced only when its content
# changes, so the checks behind it are not redone for nothing.
IHP_BUILD = $(abspath $(BUILD))/rsc_ihp
SKY130_BUILD = $(abspath $(BUILD))/rsc
REFERENCE = $(IHP_BUILD)/reference
REFERENCE_NETLIST = $(REFERENCE)/rsc.v

.PHONY: reference-netlist reference-def reference-timing reference-signoff handoff-reference

reference-netlist:
	$(MAKE) --no-print-directory synth KIT=ihp_sg13g2
	@mkdir -p $(REFERENCE)
	RSC_NETLIST=$(IHP_BUILD)/synth/rsc.v RSC_SDC=constraints/rsc_ihp.sdc RSC_OUT=$(REFERENCE_NETLIST).new \
	  RSC_REPORT=$(REFERENCE)/buffers.rpt RSC_REPAIR_OPTIONS="$(REFERENCE_REPAIR_OPTIONS)" \
	  $(LAYOUT_SCRIPT) scripts/reference_buffers.tcl > $(REFERENCE)/buffers.log 2>&1 \
	  || { tail -20 $(REFERENCE)/buffers.log; exit 1; }
	@if cmp -s $(REFERENCE_NETLIST).new $(REFERENCE_NETLIST); then rm $(REFERENCE_NETLIST).new; \
	  else mv $(REFERENCE_NETLIST).new $(REFERENCE_NETLIST); fi
	cat $(REFERENCE)/buffers.rpt

# the delivered netlist as an unplaced DEF, for the sign-off checks that read a database
reference-def: reference-netlist
	RSC_NETLIST=$(REFERENCE_NETLIST) RSC_DEF=$(REFERENCE)/rsc.def $(LAYOUT_SCRIPT) scripts/reference_def.tcl \
	  > $(REFERENCE)/def.log 2>&1 || { tail -20 $(REFERENCE)/def.log; exit 1; }

# timing of the delivered netlist, setup at slow and hold at fast
reference-timing: reference-netlist
	RSC_NETLIST=$(REFERENCE_NETLIST) RSC_SDC=constraints/rsc_ihp.sdc RSC_REPORTS=$(REFERENCE)/timing \
	  openroad -no_splash -threads $(THREADS) -exit scripts/reference_timing.tcl > $(REFERENCE)/timing.log 2>&1 \
	  || { tail -20 $(REFERENCE)/timing.log; exit 1; }
	tail -6 $(REFERENCE)/timing.log

# the delivered netlist timed at 10 ns, for information
# The reference keeps its 80 MHz limits, and this run only reports how far it is from the 100 MHz
# grade. The period and the bounds derived from it follow 10 ns, and the verdict is printed, not
# enforced, but a run that ends without one fails.
REFERENCE_10NS = $(REFERENCE)/timing_10ns

.PHONY: reference-timing-10ns
reference-timing-10ns: reference-netlist
	@mkdir -p $(REFERENCE_10NS)
	sed -e 's/-period 12.5 /-period 10.0 /' -e 's/set_max_delay 12.5 /set_max_delay 10.0 /' \
	  -e 's/-max 2.5 /-max 2.0 /' constraints/rsc_ihp.sdc > $(REFERENCE)/rsc_ihp_10ns.sdc
	@test $$(grep -cE -- '-period 10.0 |set_max_delay 10.0 |-max 2.0 ' $(REFERENCE)/rsc_ihp_10ns.sdc) -eq 6 \
	  || { echo "reference-timing-10ns: the period, its three bounds and two scan budgets were not all found"; exit 1; }
	-RSC_NETLIST=$(REFERENCE_NETLIST) RSC_SDC=$(REFERENCE)/rsc_ihp_10ns.sdc RSC_REPORTS=$(REFERENCE_10NS) \
	  openroad -no_splash -threads $(THREADS) -exit scripts/reference_timing.tcl > $(REFERENCE_10NS).log 2>&1
	@grep -qE '^REFERENCE TIMING (PASS|FAIL)' $(REFERENCE_10NS).log \
	  || { tail -20 $(REFERENCE_10NS).log; exit 1; }
	@grep -E '^(setup_slow|hold_fast|hold_sram|REFERENCE TIMING)' $(REFERENCE_10NS).log

# sign-off of the reference
# Without a layout the reference takes the checks of the RTL, the bench and a netlist, and its
# constraints through the early run. The layout, power, drop, DRC and LVS checks need a database
# with wires, and so does every timing check of a whole run, because sign-off times only the
# parasitics that it extracts itself. Post-synthesis timing is the reference-timing target's.
REFERENCE_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings

reference-signoff: reference-def
	signoff run signoff/rsc_ihp.toml --only $(REFERENCE_CHECKS) -D build=$(BUILD) -j $(THREADS) \
	  --out $(abspath $(BUILD))/signoff/rsc_ihp
	signoff run signoff/rsc_ihp.toml --early $(REFERENCE_NETLIST) -D build=$(BUILD) -j $(THREADS) \
	  --out $(abspath $(BUILD))/signoff/rsc_ihp.early

# hand-off of the reference
# Every result in the folder must come from the delivered file, so each one's netlist checksum
# is compared with it.
HANDOFF_REFERENCE = $(IHP_BUILD)/handoff

handoff-reference: reference-timing reference-equivalence stream-check
	rm -rf $(HANDOFF_REFERENCE)
	@mkdir -p $(HANDOFF_REFERENCE)
	cp $(REFERENCE_NETLIST) constraints/rsc_ihp.sdc $(REFERENCE)/buffers.rpt $(HANDOFF_REFERENCE)/
	cp $(REFERENCE)/timing/setup_slow.rpt $(REFERENCE)/timing/hold_fast.rpt $(REFERENCE)/timing/hold_sram.rpt \
	  $(REFERENCE)/timing/design_rules.rpt $(HANDOFF_REFERENCE)/
	cp $(REFERENCE_EQUIVALENCE)/result.txt $(HANDOFF_REFERENCE)/equivalence.txt
	cp $(STREAM_FOLDER)/result.txt $(HANDOFF_REFERENCE)/stream_check.txt
	@sum=$$(sha256sum < $(HANDOFF_REFERENCE)/rsc.v | cut -d' ' -f1); \
	for result in $(REFERENCE)/timing/netlist.rpt $(HANDOFF_REFERENCE)/equivalence.txt $(HANDOFF_REFERENCE)/stream_check.txt; do \
	  grep -q "$$sum" $$result || { echo "$$result was not made from the delivered netlist"; exit 1; }; \
	done
	cd $(HANDOFF_REFERENCE) && sha256sum * > SHA256SUMS
	ls $(HANDOFF_REFERENCE)
