# hand-off views: GDS, abstract, timing models and parasitics by corner, netlist, constraints
HANDOFF = $(KIT_BUILD)/handoff
.PHONY: handoff
handoff: final
	@mkdir -p $(HANDOFF)
	grep -v '^ *set_driving_cell' constraints/rsc_func.sdc > $(HANDOFF)/rsc_views.sdc
	cp $(FINAL)/rsc.gds constraints/rsc_func.sdc constraints/rsc_shift.sdc $(HANDOFF)/
	@for corner in $(CORNERS); do \
	  $(CHECK_VIEWS) RSC_DEF=$(FINAL)/rsc.def RSC_CORNER=$${corner%:*} RSC_RULES=$(call RC_RULES,$${corner#*:}) \
	    RSC_SDC=$(HANDOFF)/rsc_views.sdc RSC_OUT=$(HANDOFF) \
	    $(LAYOUT_SCRIPT) scripts/handoff.tcl > $(HANDOFF)/$${corner%:*}.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$${corner%:*}.log; exit 1; }; \
	done
	ls $(HANDOFF)
