GDS_DIR ?= build/gds
THREADS ?= 8
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-fill-windows

# LOCAL DENSITY INSIDE THE OUTLINE
# The kit's density deck counts the notch of the outline as empty area, so its 800 um windows are judged
# here again over their part inside the outline.
check-fill-windows: $(GDS_DIR)/6_final.gds
	$(GDS_PYTHON) scripts/check_fill_windows.py $< --top cdu --threads $(THREADS)
