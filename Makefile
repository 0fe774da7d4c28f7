# Coyote-RDO build. Each area keeps its rules in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build/coyote_rdo

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: bench model synth floorplan pdn place ci signoff"
