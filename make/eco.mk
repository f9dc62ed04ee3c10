# release 1.1 sources
# The released tree stays as release 1.0. The video threshold lives in eco/ as patches, which are
# applied here to a copy of the RTL, the model, the testbench and the cases. The copy is made again
# whenever a patch or a file that it copies changes.
ECO_SOURCE = $(abspath $(BUILD))/rsc_threshold/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb tests/cases
ECO_STAMPS = $(abspath $(BUILD))/rsc_threshold/stamps

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(ECO_STAMPS)/source: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --batch --silent --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ECO on the routed release 1.0 block
# The ECO's stages run in their own layout folder from a copy of release 1.0's routed database,
# each saving a database, and the flow's own fill, report and stream stages follow them there.
BASE_RESULTS = $(abspath $(BUILD))/rsc/layout/results/sky130hd/rsc/base
ECO_RESULTS = $(abspath $(BUILD))/rsc_threshold/layout/results/sky130hd/rsc/base
ECO_LOGS = $(abspath $(BUILD))/rsc_threshold/layout/logs/sky130hd/rsc/base

.PHONY: eco-threshold

eco-threshold:
	@test $(LEVEL) = threshold || { echo "the ECO stage runs with LEVEL=threshold"; exit 1; }
	$(MAKE) --no-print-directory LEVEL=base eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_5_eco_start.odb: $(BASE_RESULTS)/5_route.odb
	@mkdir -p $(@D)
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	cp $< $@

inputs_eco_threshold = flow/eco_threshold.tcl
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_eco_start.odb $(STAMPS)/eco_threshold
	rm -f $@
	$(ORFS) $(ORFS_TAKEN) run RUN_SCRIPT=$(CURDIR)/flow/eco_threshold.tcl RUN_LOG_NAME_STEM=5_6_eco_threshold \
	  ECO_RULES_MAX=$(call RC_RULES,max) ECO_RULES_MIN=$(call RC_RULES,min) > /dev/null \
	  || { grep -E 'rror|^eco' $(ECO_LOGS)/5_6_eco_threshold.log | tail -20; exit 1; }
	grep '^eco:' $(ECO_LOGS)/5_6_eco_threshold.log
