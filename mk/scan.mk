# SCAN SHIFT
# A later checkpoint can stand in for the stitched one (SCAN_DB=$(BUILD)/cts/cts.odb).
SCAN_DB ?= $(BUILD)/stitch/stitch.odb

.PHONY: scan-shift

scan-shift:
	BUILD=$(BUILD) SCAN_DB=$(SCAN_DB) bash tests/run_scan_shift.sh
