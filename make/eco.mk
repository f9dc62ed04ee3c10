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
