# gate-level stream check of the sky130hd and IHP netlists
# Both netlists run the workload in two states, from all ones and from a random start, compiled
# by the simulator's Verilator-compatible front end. {folder} and {files} are filled in by the script.
STREAM_FOLDER = $(BUILD)/rsc_ihp/stream
STREAM_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module rsc_tb -o bench -j $(THREADS) --Mdir {folder} -f {files}
STREAM_STARTS = --run-command ones='{folder}/bench +verilator+rand+reset+1' \
  --run-command random1='{folder}/bench +verilator+rand+reset+2 +verilator+seed+1'

.PHONY: stream-check

stream-check:
	$(MAKE) --no-print-directory synth KIT=sky130hd
	$(MAKE) --no-print-directory synth KIT=ihp_sg13g2
	python3 scripts/stream_check.py --sky130 $(BUILD)/rsc/synth/rsc.v --ihp $(BUILD)/rsc_ihp/synth/rsc.v \
	  --folder $(STREAM_FOLDER) --build-command '$(STREAM_BUILD)' $(STREAM_STARTS)
