ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-source

# PATCHED SOURCES
# Release 1.1 is the release 1.0 sources with the patches of eco/ applied to a copy. The design description
# of release 1.1 is the copy's, with its paths moved into the copy.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum scripts/eco_design.py $(ECO_PATCHES) $(ECO_COPIED_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) --output $@
