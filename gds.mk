FLOW_DIR ?= build/flow
THREADS ?= 8
GDS_DIR ?= build/gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG ?= signoff/cdu.toml

.PHONY: gds signoff

gds: $(GDS_DIR)/6_final.gds

# STREAM AND FILL
$(GDS_DIR)/6_final_unfilled.gds: $(FLOW_DIR)/6_final.def flow/gds_stream.py
	@mkdir -p $(GDS_DIR)
	$(GDS_PYTHON) flow/gds_stream.py --def $< --output $@ > $(GDS_DIR)/stream.log 2>&1 || \
		{ tail -20 $(GDS_DIR)/stream.log; exit 1; }
	tail -8 $(GDS_DIR)/stream.log

$(GDS_DIR)/6_final.gds: $(GDS_DIR)/6_final_unfilled.gds flow/fill_density.py
	$(GDS_PYTHON) flow/fill_density.py --input $< --output $@ --threads $(THREADS) > $(GDS_DIR)/fill.log 2>&1 || \
		{ tail -20 $(GDS_DIR)/fill.log; exit 1; }
	cat $(GDS_DIR)/fill.log

# SIGN-OFF
# The whole run reads the routed DEF and the filled GDS, and takes about half an hour.
signoff: $(FLOW_DIR)/6_final.def $(GDS_DIR)/6_final.gds
	$(MAKE) --no-print-directory check-floorplan check-route check-spares scan-sim check-fill-windows
	tests/xcheck/run.sh
	tests/bist_fault/run.sh
	tests/lanes/run.sh
	signoff run $(SIGNOFF_CONFIG)
