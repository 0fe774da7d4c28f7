# Implementation flow: one Tcl script per stage, a checkpoint after each.
# A stage reruns only when the content of its script, the settings or its
# input checkpoint changes: its .hash file is rewritten only then.

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= constraints/coyote_rdo_func.sdc
SKID_DEPTH ?=
OPENROAD := openroad -exit -no_init
FLOW_ENV := BUILD=$(BUILD) SDC=$(SDC) TMPDIR=/tmp

export RTL_FILES SKID_DEPTH

.PHONY: cells synth floorplan scan pdn gpl place stitch cts grt route extract eco extract2 eco2 extract3 eco3 extract4 eco4 extract5 ports extract6 fix final gds signoff FORCE
FORCE:

cells: $(BUILD)/cells/dont_use.txt
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
gpl: $(BUILD)/gpl/gpl.odb
place: $(BUILD)/place/place.odb
stitch: $(BUILD)/stitch/stitch.odb
cts: $(BUILD)/cts/cts.odb
grt: $(BUILD)/grt/grt.odb
route: $(BUILD)/route/route.odb
extract: $(BUILD)/extract/clock_slew.txt
eco: $(BUILD)/eco/eco.odb
extract2: $(BUILD)/extract2/clock_slew.txt
eco2: $(BUILD)/eco2/eco.odb
extract3: $(BUILD)/extract3/clock_slew.txt
eco3: $(BUILD)/eco3/eco.odb
extract4: $(BUILD)/extract4/clock_slew.txt
eco4: $(BUILD)/eco4/eco.odb
extract5: $(BUILD)/extract5/clock_slew.txt
ports: $(BUILD)/ports/ports.odb
extract6: $(BUILD)/extract6/clock_slew.txt
fix: $(BUILD)/fix/fix.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/final.gds

# $(call inputs_hash,files,values)
define inputs_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
endef

# $(call run_stage,stage,command)
define run_stage
	@echo "[$(1)] started"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt
	@echo "[$(1)] done in $$(cat $(BUILD)/$(1)/runtime.txt), log $(BUILD)/$(1)/$(1).log"
endef

# CELL LIST
CELL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CELL_VIEWS := $(wildcard $(CELL_KIT)/lib/sg13g2_stdcell_*_1p08V_125C.lib $(CELL_KIT)/lib/sg13g2_stdcell_*_1p20V_25C.lib \
	$(CELL_KIT)/lib/sg13g2_stdcell_*_1p32V_m40C.lib $(CELL_KIT)/lef/sg13g2_stdcell.lef)

$(BUILD)/cells/inputs.hash: FORCE
	$(call inputs_hash,scripts/cell_list.tcl $(CELL_VIEWS))

$(BUILD)/cells/dont_use.txt: $(BUILD)/cells/inputs.hash
	@set -o pipefail; tclsh scripts/cell_list.tcl $(BUILD)/cells | tee $(BUILD)/cells/cells.log

# SYNTHESIS
$(BUILD)/synth/inputs.hash: $(BUILD)/cells/dont_use.txt FORCE
	$(call inputs_hash,flow/synth.tcl flow/settings.tcl $(RTL_FILES) $<,SKID_DEPTH=$(SKID_DEPTH))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.hash
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@cat $(BUILD)/synth/cells_by_unit.txt

# FLOORPLAN
$(BUILD)/floorplan/inputs.hash: $(BUILD)/synth/synth.v FORCE
	$(call inputs_hash,flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# SCAN FLOPS
$(BUILD)/scan/inputs.hash: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call inputs_hash,flow/scan.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.hash
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# POWER GRID
$(BUILD)/pdn/inputs.hash: $(BUILD)/scan/scan.odb FORCE
	$(call inputs_hash,flow/pdn.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# GLOBAL PLACEMENT
$(BUILD)/gpl/inputs.hash: $(BUILD)/pdn/pdn.odb FORCE
	$(call inputs_hash,flow/gpl.tcl flow/spares.tcl flow/spares.py flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/gpl/gpl.odb: $(BUILD)/gpl/inputs.hash
	$(call run_stage,gpl,$(OPENROAD) flow/gpl.tcl)

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/place/inputs.hash: $(BUILD)/gpl/gpl.odb FORCE
	$(call inputs_hash,flow/place.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.hash
	$(call run_stage,place,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)

# SCAN CHAINS
$(BUILD)/stitch/inputs.hash: $(BUILD)/place/place.odb FORCE
	$(call inputs_hash,flow/stitch.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/stitch/stitch.odb: $(BUILD)/stitch/inputs.hash
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

# CLOCK TREE AND TIMING REPAIR
$(BUILD)/cts/inputs.hash: $(BUILD)/stitch/stitch.odb FORCE
	$(call inputs_hash,flow/cts.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# GLOBAL ROUTE AND ANTENNAS
$(BUILD)/grt/inputs.hash: $(BUILD)/cts/cts.odb FORCE
	$(call inputs_hash,flow/grt.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.hash
	$(call run_stage,grt,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/grt.tcl)

# DETAILED ROUTE
$(BUILD)/route/inputs.hash: $(BUILD)/grt/grt.odb FORCE
	$(call inputs_hash,flow/route.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.hash
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# EXTRACTION AND ECO ROUNDS
# $(call eco_round,extraction stage,eco stage,source database,settings)
define eco_round
$(BUILD)/$(1)/inputs.hash: $(3) FORCE
	$$(call inputs_hash,flow/extract.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $(3))

$(BUILD)/$(1)/clock_slew.txt: $(BUILD)/$(1)/inputs.hash
	$$(call run_stage,$(1),STAGE=$(1) SOURCE_DB=$(3) $(OPENROAD) flow/extract.tcl)

$(BUILD)/$(2)/inputs.hash: $(BUILD)/$(1)/clock_slew.txt FORCE
	$$(call inputs_hash,flow/eco.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $(3) $(BUILD)/$(1)/clock_slew.txt $(BUILD)/$(1)/max.spef $(BUILD)/$(1)/min.spef,$(4))

$(BUILD)/$(2)/eco.odb: $(BUILD)/$(2)/inputs.hash
	$$(call run_stage,$(2),STAGE=$(2) SOURCE_DB=$(3) EXTRACTION=$(BUILD)/$(1) $(4) $(OPENROAD) flow/eco.tcl)
endef
$(eval $(call eco_round,extract,eco,$(BUILD)/route/route.odb))
$(eval $(call eco_round,extract2,eco2,$(BUILD)/eco/eco.odb))
$(eval $(call eco_round,extract3,eco3,$(BUILD)/eco2/eco.odb,TIMING_ONLY=1))
# A fourth round, timing-only like the third, on the third's extraction. The
# third round's long-net buffers speed up the paths behind them, and its hold
# repair still saw those nets with their old parasitics, so one hold path came
# out at -0.016 ns at the fast corner on the final extraction (run layout-9, stopped before its sign-off).
$(eval $(call eco_round,extract4,eco4,$(BUILD)/eco3/eco.odb,TIMING_ONLY=1))

# PORT PATHS
# The last ECO round's database, extracted, and each functional port's worst
# path made as fast as its hold margin allows (flow/ports.tcl).
$(BUILD)/extract5/inputs.hash: $(BUILD)/eco4/eco.odb FORCE
	$(call inputs_hash,flow/extract.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/extract5/clock_slew.txt: $(BUILD)/extract5/inputs.hash
	$(call run_stage,extract5,STAGE=extract5 SOURCE_DB=$(BUILD)/eco4/eco.odb $(OPENROAD) flow/extract.tcl)

$(BUILD)/ports/inputs.hash: $(BUILD)/extract5/clock_slew.txt FORCE
	$(call inputs_hash,flow/ports.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $(BUILD)/eco4/eco.odb $(BUILD)/extract5/max.spef $(BUILD)/extract5/min.spef)

$(BUILD)/ports/ports.odb: $(BUILD)/ports/inputs.hash
	$(call run_stage,ports,SOURCE_DB=$(BUILD)/eco4/eco.odb EXTRACTION=$(BUILD)/extract5 $(OPENROAD) flow/ports.tcl)

# LAST FIXES
# The port paths stage's database, extracted, and every driver over 90% of its
# capacitance limit given a spare buffer, metal only (flow/fix.tcl).
$(BUILD)/extract6/inputs.hash: $(BUILD)/ports/ports.odb FORCE
	$(call inputs_hash,flow/extract.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/extract6/clock_slew.txt: $(BUILD)/extract6/inputs.hash
	$(call run_stage,extract6,STAGE=extract6 SOURCE_DB=$(BUILD)/ports/ports.odb $(OPENROAD) flow/extract.tcl)

$(BUILD)/fix/inputs.hash: $(BUILD)/extract6/clock_slew.txt FORCE
	$(call inputs_hash,flow/fix.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $(BUILD)/ports/ports.odb $(BUILD)/extract6/max.spef $(BUILD)/extract6/min.spef)

$(BUILD)/fix/fix.odb: $(BUILD)/fix/inputs.hash
	$(call run_stage,fix,SOURCE_DB=$(BUILD)/ports/ports.odb EXTRACTION=$(BUILD)/extract6 $(OPENROAD) flow/fix.tcl)

# FINAL VIEWS
$(BUILD)/final/inputs.hash: $(BUILD)/fix/fix.odb FORCE
	$(call inputs_hash,flow/final.tcl flow/parasitics.tcl flow/common.tcl flow/settings.tcl $(SDC) $<)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.hash
	$(call run_stage,final,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)

# GDS
$(BUILD)/final/final.gds: $(BUILD)/final/final.odb flow/gds.py
	@echo "[gds] started"
	@BUILD=$(BUILD) $$PYTHON_EXE flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -30 $(BUILD)/final/gds.log; exit 1; }
	@echo "[gds] done, log $(BUILD)/final/gds.log"

# IR FEED POINTS
# The committed file is written from the power grid, which follows the settings.
.PHONY: power-sources
power-sources: $(BUILD)/pdn/pdn.odb
	DATABASE=$< OUTPUT=signoff/coyote_rdo.power.toml $(OPENROAD) scripts/power_sources.tcl

# RELEASE 1.0 FLOORPLAN
# The chip top holds release 1.0's abstract. Sign-off's [frozen] check compares
# the outline and pins with release 1.0's floorplan database, which is rebuilt
# here from that release's commit in a folder of its own (about 70 s).
RELEASE_1_0 := e89cfbc
FROZEN_DIR := build/release_1_0
FROZEN_START := $(FROZEN_DIR)/coyote_rdo/floorplan/floorplan.odb

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START):
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)/source
	git archive $(RELEASE_1_0) | tar -x -C $(FROZEN_DIR)/source
	ln -s .. $(FROZEN_DIR)/source/build
	cd $(FROZEN_DIR)/source && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u RTL_FILES -u SKID_DEPTH make --no-print-directory floorplan

# SIGN-OFF
# The whole run, from a clean build of every stage. It takes hours.
STAGES := cells synth floorplan scan pdn gpl place stitch cts grt route extract eco extract2 eco2 extract3 eco3 extract4 eco4 extract5 ports extract6 fix final

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
# The project's own scripts run after the command, whatever its verdict, and the target fails if either failed.
signoff:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))
	$(MAKE) --no-print-directory gds frozen-start
	@status=0; \
	signoff run signoff/coyote_rdo.toml --out build/signoff/coyote_rdo $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_DB=$(BUILD)/final/final.odb || status=1; \
	exit $$status
