# IHP reference timing after synthesis
.PHONY: reference-timing
reference-timing:
	$(MAKE) --no-print-directory synth KIT=ihp_sg13g2
	@mkdir -p $(abspath $(BUILD))/rsc_ihp
	RSC_NETLIST=$(abspath $(BUILD))/rsc_ihp/synth/rsc.v RSC_SDC=constraints/rsc_ihp.sdc \
	  RSC_REPORTS=$(abspath $(BUILD))/rsc_ihp/reference \
	  openroad -no_splash -threads $(THREADS) -exit scripts/reference_timing.tcl > $(abspath $(BUILD))/rsc_ihp/reference.log 2>&1 \
	  || { tail -20 $(abspath $(BUILD))/rsc_ihp/reference.log; exit 1; }
	tail -5 $(abspath $(BUILD))/rsc_ihp/reference.log
