# four-state simulation of the RTL from an unknown start: no control output may be
# unknown once the resets have acted
XCHECK_DIR = $(KIT_BUILD)/xcheck

.PHONY: xcheck

xcheck:
	@test $(KIT) = sky130hd || { echo "the four-state check runs on the sky130hd models only"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(POPPY) sim --top rsc_xcheck_tb --seed 1 --threads $(THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	  $(GATE_MODELS) $(RTL) tests/xcheck/rsc_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep '^xcheck:' $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
