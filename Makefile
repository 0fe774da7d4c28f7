# Coyote-RDO build. Each area keeps its rules in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build/coyote_rdo

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: ci bench model cells synth floorplan scan pdn gpl place stitch cts grt route extract eco extract2 eco2 extract3 eco3 extract4 eco4 extract5 ports final gds views scan-shift own-checks signoff"
