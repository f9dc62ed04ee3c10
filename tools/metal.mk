# gate-level runs of the patched testbench
# The level's routed netlist runs in two states from a random start, as the workload activity
# does, with the kit's cell models and quiet copies of the SRAM models. Each run reads ID after
# every reset, and the runs cover header_held (paced, held with the enable at 0, timed against a
# clear, through each reset), the counter clears, the core reset with a header shown through it,
# and the first walks' window. METAL_BENCH_NETLIST may name another netlist, such as release 1.4's,
# which must fail.
METAL_BENCH = $(METAL_BUILD)/bench
METAL_BENCH_NETLIST ?= $(METAL_RESULTS)/6_final.v
METAL_BENCH_RUNS = header_paced,header_held counter_clear,held_clear header_resets scale_change,threshold_change \
  late_spoke,azimuth~+case=first_spokes
METAL_BENCH_FILES = +define+FUNCTIONAL +define+UNIT_DELAY= $(BENCH_MODELS) \
  $(abspath $(METAL_BENCH_NETLIST)) \
  $(addprefix $(METAL_SOURCE)/,tb/rsc_tb_pkg.sv tb/rsc_tb_apb.sv tb/rsc_tb_pixel_sink.sv tb/rsc_tb.sv)

.PHONY: metal-bench

metal-bench: metal-source $(BENCH_SRAM_MODELS)
	@test -f $(METAL_BENCH_NETLIST) || { echo "metal-bench: $(METAL_BENCH_NETLIST) is missing"; exit 1; }
	rm -rf $(METAL_BENCH)
	@mkdir -p $(METAL_BENCH)
	printf '%s\n' $(METAL_BENCH_FILES) > $(METAL_BENCH)/files.f
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module rsc_tb -o bench -j $(THREADS) \
	  --Mdir $(METAL_BENCH)/obj -f $(METAL_BENCH)/files.f > $(METAL_BENCH)/build.log 2>&1 \
	  || { tail -20 $(METAL_BENCH)/build.log; exit 1; }
	@status=0; for run in $(METAL_BENCH_RUNS); do \
	  arguments="+test=$$(echo $$run | tr '~' ' ') +cases=$(METAL_SOURCE)/tests/cases +period_ns=10"; \
	  log=$(METAL_BENCH)/$$(echo $$run | tr '~+=,' '____').log; \
	  $(METAL_BENCH)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 $$arguments > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    echo "metal-bench: pass $$arguments"; \
	  else \
	    echo "metal-bench: FAIL $$arguments"; grep -m 3 -E '[Ee]rror|FAIL' $$log; status=1; \
	  fi; \
	done; exit $$status

# workload activity of the level's routed netlist
# The patched testbench runs the workload on the level's netlist as the block's activity does, with
# the bench's quiet SRAM models, and the toggles go to the level's own folder, where the drop
# check looks for them.
METAL_ACTIVITY = $(METAL_BUILD)/activity
METAL_ACTIVITY_NETLIST ?= $(METAL_RESULTS)/6_final.v
METAL_ACTIVITY_FILES = +define+FUNCTIONAL +define+UNIT_DELAY= $(BENCH_MODELS) \
  $(abspath $(METAL_ACTIVITY_NETLIST)) \
  $(addprefix $(METAL_SOURCE)/,tb/rsc_tb_pkg.sv tb/rsc_tb_apb.sv tb/rsc_tb_pixel_sink.sv tb/rsc_tb.sv) \
  tests/power/rsc_power_trace.sv

.PHONY: metal-activity

metal-activity: metal-source $(BENCH_SRAM_MODELS)
	@test -f $(METAL_ACTIVITY_NETLIST) || { echo "metal-activity: $(METAL_ACTIVITY_NETLIST) is missing"; exit 1; }
	rm -rf $(METAL_ACTIVITY)
	@mkdir -p $(METAL_ACTIVITY)
	$(call workload_activity,$(METAL_ACTIVITY),$(METAL_ACTIVITY_FILES),$(METAL_SOURCE)/tests/cases)
