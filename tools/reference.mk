# buffering of the IHP reference
# Nets that only a constant port under case analysis drives (test_mode) are buffered too, so
# the delivered netlist keeps the library's limits in the test mode as well.
REFERENCE_REPAIR_OPTIONS = -case_ports

# gate-level stream check of the sky130hd netlist and the IHP reference
# Both netlists run the workload in two states, from all ones and from a random start, compiled
# by the simulator's Verilator-compatible front end. {folder} and {files} are filled in by the script.
# The workload must write a nonzero video threshold, so that the check compares thresholded records.
STREAM_FOLDER = $(IHP_BUILD)/stream
STREAM_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module rsc_tb -o bench -j $(THREADS) --Mdir {folder} -f {files}
STREAM_STARTS = --run-command ones='{folder}/bench +verilator+rand+reset+1' \
  --run-command random1='{folder}/bench +verilator+rand+reset+2 +verilator+seed+1'
STREAM_SKY130 = $(SKY130_BUILD)/synth/rsc.v
STREAM_OPTIONS = --threshold

.PHONY: stream-check reference-equivalence

stream-check: reference-netlist
	$(if $(filter $(SKY130_BUILD)/synth/rsc.v,$(STREAM_SKY130)),$(MAKE) --no-print-directory synth KIT=sky130hd)
	@mkdir -p $(STREAM_FOLDER)
	python3 scripts/stream_check.py --sky130 $(STREAM_SKY130) --ihp $(REFERENCE_NETLIST) $(STREAM_OPTIONS) \
	  --folder $(STREAM_FOLDER) --build-command '$(STREAM_BUILD)' $(STREAM_STARTS) > $(STREAM_FOLDER)/result.txt 2>&1; \
	  status=$$?; cat $(STREAM_FOLDER)/result.txt; exit $$status

# equivalence of the IHP reference and the RTL
# The reference is the synthesized netlist with buffers added, so the stages of synthesis still
# serve as hints. REFERENCE_PROVED names another netlist to put through the same proof, and a
# proof of another netlist than the one named is never taken as done. Its default is the delivered
# netlist, spelled out because the rule below reads it before that name is set.
REFERENCE_EQUIVALENCE = $(IHP_BUILD)/reference_equivalence
REFERENCE_PROVED = $(abspath $(BUILD))/rsc_ihp/reference/rsc.v

reference-equivalence: reference-netlist
	@grep -qs $$(sha256sum < $(REFERENCE_PROVED) | cut -d' ' -f1) $(REFERENCE_EQUIVALENCE)/result.txt \
	  || rm -f $(REFERENCE_EQUIVALENCE)/proved
	$(MAKE) --no-print-directory KIT=ihp_sg13g2 REFERENCE_PROVED=$(REFERENCE_PROVED) $(REFERENCE_EQUIVALENCE)/proved

$(KIT_BUILD)/reference_equivalence/proved: $(REFERENCE_PROVED) tools/tools.mk tools/reference.mk
	@test $(KIT) = ihp_sg13g2 || { echo "the reference is proved with KIT=ihp_sg13g2"; exit 1; }
	rm -rf $(realpath $(KIT_BUILD))/reference_equivalence
	mkdir -p $(realpath $(KIT_BUILD))/reference_equivalence/input
	cp $(REFERENCE_PROVED) $(realpath $(KIT_BUILD))/reference_equivalence/input/rsc.v
	cp -r $(KIT_BUILD)/synth/stages $(realpath $(KIT_BUILD))/reference_equivalence/input/stages
	$(call prove,$(realpath $(KIT_BUILD))/reference_equivalence,,$(EQCHECK_COMMON) "hints: ['input/stages']")
	{ sha256sum $(@D)/input/rsc.v; tail -3 $(@D)/eqcheck.log; } > $(@D)/result.txt
	touch $@
