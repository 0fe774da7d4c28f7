# CHECKS AND CI
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 2
CHECK_CONFIG := signoff/coyote_rdo.toml
APPROVED_CELLS := $(BUILD)/cells/approved.txt
GPL_DB := $(BUILD)/gpl/gpl.odb
OUTLINE_FROZEN ?= 1

# checkpoints after synthesis that the cell list check also reads, when the flow has made them
CELL_CHECKPOINTS = $(wildcard $(foreach stage,scan gpl place cts route,$(BUILD)/$(stage)/$(stage).odb) \
	$(BUILD)/eco/eco.odb $(BUILD)/eco2/eco.odb $(BUILD)/eco3/eco.odb $(BUILD)/eco4/eco.odb $(BUILD)/ports/ports.odb $(BUILD)/fix/fix.odb $(BUILD)/final/final.odb)

.PHONY: check-cells check-floorplan check-final-layout reset-arcs bands stage-counts spares path-excerpts early bench probes model-test upset reset-xcheck own-checks ci

check-cells:
	APPROVED=$(APPROVED_CELLS) DESIGN=$(BUILD)/synth/synth.v $(CHECK_OPENROAD) scripts/check_cells.tcl
	@set -e; for database in $(CELL_CHECKPOINTS); do \
	    echo "APPROVED=$(APPROVED_CELLS) DESIGN=$$database $(CHECK_OPENROAD) scripts/check_cells.tcl"; \
	    APPROVED=$(APPROVED_CELLS) DESIGN=$$database $(CHECK_OPENROAD) scripts/check_cells.tcl; \
	done

check-floorplan:
	DATABASE=$(GPL_DB) OUTLINE_FROZEN=$(OUTLINE_FROZEN) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

early:
	signoff run $(CHECK_CONFIG) --early $(GPL_DB) --out build/signoff/early

bench:
	signoff run $(CHECK_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# OWN TESTS
model-test:
	python3 tests/test_model.py

upset:
	bash tests/run_upset.sh

# The bench again with its probes inside the design: latency figures and the allocator's order.
probes:
	bash tests/run_probes.sh

reset-xcheck:
	bash tests/run_reset_xcheck.sh

# The floorplan check on the final database. Utilization is judged on the
# placement checkpoint of the same build, and the final figure is reported
# beside it, with the growth after placement by class in GROWTH_REPORT, and
# the final stage's capacitance report is judged against 90% of each pin's
# limit. All three run, and the target fails if any failed.
FINAL_DB := $(BUILD)/final/final.odb
PLACED_DB := $(BUILD)/place/place.odb
GROWTH_REPORT := $(BUILD)/final/growth.rpt
FINAL_CHECK_ENV := DATABASE=$(FINAL_DB) PLACED_DATABASE=$(PLACED_DB)
check-final-layout:
	@failed=0; \
	echo "$(FINAL_CHECK_ENV) OUTLINE_FROZEN=1 $(CHECK_OPENROAD) scripts/check_floorplan.tcl"; \
	$(FINAL_CHECK_ENV) OUTLINE_FROZEN=1 $(CHECK_OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	echo "$(FINAL_CHECK_ENV) REPORT=$(GROWTH_REPORT) $(CHECK_OPENROAD) scripts/growth.tcl"; \
	$(FINAL_CHECK_ENV) REPORT=$(GROWTH_REPORT) $(CHECK_OPENROAD) scripts/growth.tcl || failed=1; \
	echo "python3 scripts/check_capacitance.py $(BUILD)/final/capacitance.rpt"; \
	python3 scripts/check_capacitance.py $(BUILD)/final/capacitance.rpt || failed=1; \
	exit $$failed

# Where each unit's cells lie on the final layout, for the floorplan notes.
BANDS_REPORT := $(BUILD)/final/bands.rpt
bands:
	DATABASE=$(FINAL_DB) REPORT=$(BANDS_REPORT) $(CHECK_OPENROAD) scripts/unit_bands.tcl

# Cells, area and flops after every stage, for the planned size.
stage-counts:
	BUILD=$(BUILD) REPORT=$(BUILD)/final/stage_counts.rpt $(CHECK_OPENROAD) scripts/stage_counts.tcl

# The spare cells of the final layout: a table with their distances to the
# logic and a picture, and with RUN=name both go to runs/ under that run.
# SPARES_DB takes another checkpoint. A crash in the database reader leaves
# no line of the script's own, hence the FAIL line here.
SPARES_DB ?= $(FINAL_DB)
SPARES_DIR := $(BUILD)/final/spares
spares:
	DATABASE=$(SPARES_DB) OUT=$(SPARES_DIR) RUN=$(RUN) $(CHECK_OPENROAD) scripts/spare_table.tcl || { echo "FAIL spares: scripts/spare_table.tcl on $(SPARES_DB)"; exit 1; }
	@if [ -n "$(RUN)" ]; then cp $(SPARES_DIR)/spares.rst runs/spares.rst && cp $(SPARES_DIR)/spares.png runs/spares.png && echo "spares: runs/spares.rst and runs/spares.png of run $(RUN)"; fi

# Worst-path excerpts of a sign-off run for runs/, with the worst paths from
# scan_en in the shift mode timed on the build's final netlist and its own
# extraction, one corner a session; written only if every report reads.
SIGNOFF_OUT ?= build/signoff/coyote_rdo
SCAN_EN_DIR := $(BUILD)/final/scan_en
path-excerpts:
	@test -n "$(RUN)" || { echo "FAIL path-excerpts: give RUN=name"; exit 1; }
	@mkdir -p $(SCAN_EN_DIR)
	CORNER=slow NETLIST=$(BUILD)/final/final.v SPEF=$(BUILD)/final/max.spef REPORT=$(SCAN_EN_DIR)/scan_en_slow.rpt \
	    sta -no_init -no_splash -exit scripts/scan_en_paths.tcl
	CORNER=fast NETLIST=$(BUILD)/final/final.v SPEF=$(BUILD)/final/min.spef REPORT=$(SCAN_EN_DIR)/scan_en_fast.rpt \
	    sta -no_init -no_splash -exit scripts/scan_en_paths.tcl
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT) $(RUN) $(SCAN_EN_DIR) > runs/worst_paths.rst.new || { rm -f runs/worst_paths.rst.new; exit 1; }
	mv runs/worst_paths.rst.new runs/worst_paths.rst

# The reset's assertion through the clear arcs by crossing, and the clear
# sources that the SDC's false paths rest on, one corner a session.
RESET_ARCS_DB ?= $(FINAL_DB)
RESET_ARCS_DIR ?= $(dir $(RESET_ARCS_DB))
reset-arcs:
	CORNER=slow DATABASE=$(RESET_ARCS_DB) SPEF=$(RESET_ARCS_DIR)max.spef REPORT=$(RESET_ARCS_DIR)reset_arcs_slow.rpt \
	    $(CHECK_OPENROAD) scripts/reset_arcs.tcl
	CORNER=fast DATABASE=$(RESET_ARCS_DB) SPEF=$(RESET_ARCS_DIR)min.spef REPORT=$(RESET_ARCS_DIR)reset_arcs_fast.rpt \
	    $(CHECK_OPENROAD) scripts/reset_arcs.tcl

# The own scripts of a whole sign-off run, on the final database. Every one
# runs even after a failure, and the target fails if any failed.
OWN_CHECKS := check-cells check-floorplan check-final-layout reset-arcs scan-shift model-test reset-xcheck upset probes
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check"; \
	    else echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Every step runs even after a failure, so that one CI log shows all of them.
CI_STEPS := bench probes model-test reset-xcheck upset gpl check-cells check-floorplan early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
