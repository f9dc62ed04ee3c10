# testbench runs outside sign-off
# The simulator builds the RTL with the testbench, the kit's cell models and quiet copies of the
# SRAM models, which print every access unless VERBOSE is 0. It overrides parameters of tops
# alone, so a build-only top sets CORDIC_ITERATIONS of the bench's design by defparam.
BENCH_ITERATIONS = 18
BENCH_TB = tb/rsc_tb_pkg.sv tb/rsc_tb_apb.sv tb/rsc_tb_pixel_sink.sv tb/rsc_tb.sv tb/rsc_tb_watch.sv \
  tb/rsc_tb_gates_sky130hd.sv
BENCH_MODEL_SOURCES = $(wildcard model/*.py model/rsc_model/*.py)

.PHONY: bench-kit bench-long bench-hold-jumps bench-throughput bench-crossings mutant-proof

bench-kit:
	@test $(KIT) = sky130hd || { echo "the long bench runs use the sky130hd models"; exit 1; }

$(BENCH_DIR)/models/%.v:
	@mkdir -p $(@D)
	sed -E 's/parameter[[:space:]]+VERBOSE[[:space:]]*=[[:space:]]*1/parameter VERBOSE = 0/' \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$*.v > $@
	grep -q 'VERBOSE = 0' $@ || { echo "$*: no VERBOSE parameter"; rm $@; exit 1; }

$(BENCH_DIR)/iterations_%/obj/bench: $(RTL) $(BENCH_TB) $(BENCH_MODELS) tools/bench.mk
	@mkdir -p $(BENCH_DIR)/iterations_$*
	printf 'module rsc_iterations;\n  defparam rsc_tb.dut.CORDIC_ITERATIONS = $*;\nendmodule\n' \
	  > $(BENCH_DIR)/iterations_$*/iterations.sv
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= -o bench -j $(THREADS) --Mdir $(BENCH_DIR)/iterations_$*/obj \
	  $(addprefix -v ,$(BENCH_MODELS)) $(RTL) $(BENCH_TB) $(BENCH_DIR)/iterations_$*/iterations.sv \
	  > $(BENCH_DIR)/iterations_$*/build.log 2>&1 || { tail -20 $(BENCH_DIR)/iterations_$*/build.log; exit 1; }

bench-long: bench-hold-jumps bench-throughput bench-crossings

# shared hold slot at leading-azimuth jumps of 186 spokes and more, about 2.3 million records
# compared with the model's, which takes about 40 s to write them
HOLD_JUMPS = $(BENCH_DIR)/hold_jumps

$(HOLD_JUMPS)/hold_jumps.records.hex: $(BENCH_MODEL_SOURCES)
	@mkdir -p $(@D)
	python3 model/make_vectors.py --iterations $(BENCH_ITERATIONS) --out $(@D) hold_jumps

bench-hold-jumps: bench-kit $(BENCH_DIR)/iterations_$(BENCH_ITERATIONS)/obj/bench $(HOLD_JUMPS)/hold_jumps.records.hex
	$(BENCH_DIR)/iterations_$(BENCH_ITERATIONS)/obj/bench +test=hold_jumps +cases=$(HOLD_JUMPS) \
	  > $(HOLD_JUMPS)/run.log 2>&1 || { tail -20 $(HOLD_JUMPS)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(HOLD_JUMPS)/run.log || { tail -20 $(HOLD_JUMPS)/run.log; exit 1; }
	grep -E 'records checked|^BENCH' $(HOLD_JUMPS)/run.log

# throughput at the fewest accepted CORDIC iterations against the default
# The rate must reach 0.97 and stay within 0.001 of the default's, since the mapper only adds
# latency. Each run compares its records with the model's at its own iteration count.
THROUGHPUT = $(BENCH_DIR)/throughput
THROUGHPUT_LOW = 13

.PRECIOUS: $(BENCH_DIR)/iterations_%/obj/bench $(THROUGHPUT)/n%/workload.records.hex

$(THROUGHPUT)/n%/workload.records.hex: $(BENCH_MODEL_SOURCES)
	@mkdir -p $(@D)
	python3 model/make_vectors.py --iterations $* --out $(@D) workload

$(THROUGHPUT)/n%.log: $(BENCH_DIR)/iterations_%/obj/bench $(THROUGHPUT)/n%/workload.records.hex
	$< +test=workload +cases=$(THROUGHPUT)/n$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@

bench-throughput: bench-kit $(THROUGHPUT)/n$(THROUGHPUT_LOW).log $(THROUGHPUT)/n$(BENCH_ITERATIONS).log
	@for n in $(THROUGHPUT_LOW) $(BENCH_ITERATIONS); do \
	  printf '%s iterations: ' $$n; grep '^FIGURE pixel_rate' $(THROUGHPUT)/n$$n.log; done
	@awk '/^workload:/ { rate[FILENAME] = $$2 / $$5 } \
	  END { low = rate["$(THROUGHPUT)/n$(THROUGHPUT_LOW).log"]; base = rate["$(THROUGHPUT)/n$(BENCH_ITERATIONS).log"]; \
	    printf "throughput: %.5f at $(THROUGHPUT_LOW) iterations, %.5f at $(BENCH_ITERATIONS)\n", low, base; \
	    if (low == 0 || base == 0) { print "throughput: a workload run printed no counts"; exit 1 } \
	    if (low < 0.97 || low - base > 0.001 || base - low > 0.001) { print "throughput: FAIL"; exit 1 } \
	    print "throughput: PASS" }' $(THROUGHPUT)/n$(THROUGHPUT_LOW).log $(THROUGHPUT)/n$(BENCH_ITERATIONS).log

# the bench runs at 12.5 ns
# Sign-off runs the bench at the 10 ns clock, where pclk's 40.008 ns period steps only 8 ps through
# the clk cycle each pclk cycle. Every run crosses between the clocks (APB set-up, status and
# counter reads), so each also runs at 12.5 ns, where the step is 2.5 ns and a run meets every
# phase of the crossing.
CROSSINGS = $(BENCH_DIR)/crossings
CROSSING_PERIOD = 12.5
CROSSING_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/rsc.json"))["bench"]["plusargs"]))' \
  | tr ' ' '~')

bench-crossings: bench-kit $(BENCH_DIR)/iterations_$(BENCH_ITERATIONS)/obj/bench
	@test -n "$(CROSSING_RUNS)" || { echo "crossings: no bench runs in designs/rsc.json"; exit 1; }
	@mkdir -p $(CROSSINGS)
	@status=0; for run in $(CROSSING_RUNS); do \
	  arguments="$$(echo $$run | tr '~' ' ') +period_ns=$(CROSSING_PERIOD)"; \
	  log=$(CROSSINGS)/$$(echo $$run | tr '~+=,/' '_' | tr -s '_' | sed 's/^_//').log; \
	  $(BENCH_DIR)/iterations_$(BENCH_ITERATIONS)/obj/bench $$arguments > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "clk $(CROSSING_PERIOD)00 ns" $$log \
	    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "crossings: pass $$arguments"; else echo "crossings: FAIL $$arguments (see $$log)"; status=1; fi; \
	done; exit $$status

# proof of a sign-off mutant against the RTL
# The mutants check writes the RTL flattened into one module, with every mutant behind one select.
# Two copies get the select fixed: the reference with no mutant, and a copy with MUTANT on, which
# is synthesized and proved against the reference. The proof holds test_mode and scan_en at 0 and
# starts registers that no reset sets at zero, as the mutants check's own proof does. Only exit 0
# is a proof.
MUTANT ?= 108
MUTANTS ?= $(abspath $(BUILD))/signoff/rsc/mutants
MUTANT_DIR = $(realpath $(KIT_BUILD))/mutant_$(MUTANT)
MUTANT_SELECT = /function automatic int chosen/,/int number = chosen();/d

mutant-proof: bench-kit $(SYNTH_VIEWS)
	@test -f $(MUTANTS)/mutated.v || { echo "$(MUTANTS)/mutated.v is missing: run the mutants check first"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/input
	sed -e '$(MUTANT_SELECT)' -e "s/assign on = \([0-9]*\)'(1) << number;/assign on = \1'(0);/" \
	  $(MUTANTS)/mutated.v > $(MUTANT_DIR)/reference.v
	sed -e '$(MUTANT_SELECT)' -e "s/assign on = \([0-9]*\)'(1) << number;/assign on = \1'(1) << $(MUTANT);/" \
	  $(MUTANTS)/mutated.v > $(MUTANT_DIR)/mutant.v
	grep -q "<< $(MUTANT);" $(MUTANT_DIR)/mutant.v || { echo "the mutant select was not found"; exit 1; }
	$(GATESYN) tools/synth.tcl $(KIT) $(SYNTH_SDC) $(VIEWS) $(MUTANT_DIR)/synth $(THREADS) $(MUTANT_DIR)/mutant.v \
	  > $(MUTANT_DIR)/synth.log 2>&1 || { tail -30 $(MUTANT_DIR)/synth.log; exit 1; }
	cp $(MUTANT_DIR)/synth/rsc.v $(MUTANT_DIR)/input/rsc.v
	$(GATESYN) ref --top rsc $(addprefix --lib ,$(SYNTH_LIBS)) -o $(MUTANT_DIR)/input/ref.v \
	  --findings $(MUTANT_DIR)/findings.txt $(MUTANT_DIR)/reference.v > $(MUTANT_DIR)/ref.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }
	printf '%s\n' $(EQCHECK_COMMON) "constants: {test_mode: 0, scan_en: 0}" "unset_registers: fixed" \
	  > $(MUTANT_DIR)/job.yaml
	cd $(MUTANT_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(MUTANT_DIR)/eqcheck.log

# record stream of every bench run against an earlier release's sky130hd netlist
# Both netlists are built under the stream harness, which writes each accepted pix_ beat, and run
# every bench run of the design from a random start, with the clock period appended as sign-off
# does. NETLIST may name a copy of the head's netlist. It is never synthesized here.
STREAM_RELEASE = $(KIT_BUILD)/stream_release
STREAM_RELEASE_JOBS ?= 4
STREAM_RELEASE_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module rsc_stream_trace -o bench -j $(STREAM_RELEASE_JOBS) \
  --Mdir {folder} -f {files}
STREAM_RELEASE_RUN = {folder}/bench +verilator+rand+reset+2 +verilator+seed+1

.PHONY: stream-release

stream-release: bench-kit
	@test -n "$(EARLIER_NETLIST)" || { echo "stream-release: EARLIER_NETLIST names an earlier release's netlist"; exit 1; }
	@mkdir -p $(STREAM_RELEASE)
	python3 scripts/stream_release.py --netlist $(NETLIST) --earlier-netlist $(EARLIER_NETLIST) \
	  --folder $(STREAM_RELEASE) --jobs $(STREAM_RELEASE_JOBS) --build-command '$(STREAM_RELEASE_BUILD)' \
	  --run-command '$(STREAM_RELEASE_RUN)' > $(STREAM_RELEASE)/result.txt 2>&1; \
	  status=$$?; cat $(STREAM_RELEASE)/result.txt; exit $$status
