# SCAN SHIFT
# A later checkpoint can stand in for the stitched one (SCAN_DB=$(BUILD)/final/final.odb).
# The clock tree stage stitches the chains again by clock leaf, so from its
# checkpoint on the chain list is the one that it wrote.
SCAN_DB ?= $(BUILD)/stitch/stitch.odb
SCAN_CHAINS ?= $(if $(findstring /stitch/,$(SCAN_DB)),$(BUILD)/stitch/chains.txt,$(BUILD)/cts/chains.txt)

.PHONY: scan-shift

scan-shift:
	BUILD=$(BUILD) SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) bash tests/run_scan_shift.sh
