# HAND-OFF VIEWS
# Abstract, timing views at each corner, netlist, parasitics and constraints,
# then each view read back as the chip top reads it.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SDC_func = $(SDC)
VIEW_SDC_shift = constraints/coyote_rdo_shift.sdc
VIEW_OPENROAD := openroad -exit -no_init -no_splash -threads 4
VIEW_STA := sta -no_init -no_splash -exit
VIEW_TIMEOUT := timeout 1800
VIEWS = $(BUILD)/views

# The views are written from the final layout as it stands, and only a build
# without one is laid out first. Each stage hash names its input checkpoint by
# path and covers the working tree's RTL, and the GDS rule goes by the time of
# flow/gds.py, so a copied build, a fresh checkout or an RTL edit made after
# the layout would otherwise start the whole flow again.
VIEW_LAYOUT = $(BUILD)/final/final.odb $(BUILD)/final/final.gds

.PHONY: views views-read
views: $(if $(filter-out $(wildcard $(VIEW_LAYOUT)),$(VIEW_LAYOUT)),gds)
	@start=$$(date +%s); \
	rm -rf $(BUILD)/views; mkdir -p $(BUILD)/views/work; \
	set -e; for corner in $(VIEW_CORNERS); do \
	    echo "[views] $$corner corner"; \
	    CORNER=$$corner $(FLOW_ENV) $(VIEW_OPENROAD) flow/views.tcl > $(BUILD)/views/work/views_$$corner.log 2>&1 || \
	        { tail -30 $(BUILD)/views/work/views_$$corner.log; exit 1; }; \
	done; \
	$(foreach mode,$(VIEW_MODES),echo "[views] $(mode) constraints"; \
	    MODE=$(mode) BUILD=$(BUILD) SDC=$(VIEW_SDC_$(mode)) TMPDIR=/tmp $(VIEW_OPENROAD) flow/views_sdc.tcl \
	        > $(BUILD)/views/work/sdc_$(mode).log 2>&1 || { tail -30 $(BUILD)/views/work/sdc_$(mode).log; exit 1; };) \
	cp $(BUILD)/final/final.gds $(BUILD)/views/coyote_rdo.gds; \
	for rc in max nom min; do cp $(BUILD)/final/$$rc.spef $(BUILD)/views/coyote_rdo_$$rc.spef; done; \
	cp scripts/cell_list.tcl $(BUILD)/views/cell_list.tcl; \
	echo "[views] port table"; \
	VIEWS=$(BUILD)/views WORK=$(BUILD)/views/work python3 flow/views_ports.py; \
	echo "[views] written in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory views-read VIEWS=$(BUILD)/views
	@ls -l $(BUILD)/views

# $(call read_back,name,environment,command)
read_back = $(2) $(VIEW_TIMEOUT) $(3) > $(VIEWS)/work/read_$(1).log 2>&1; echo $$? > $(VIEWS)/work/read_$(1).code

# Every read-back runs, and the target fails if any failed. VIEWS names
# another folder of views to read.
views-read:
	@start=$$(date +%s); \
	mkdir -p $(VIEWS)/work; rm -f $(VIEWS)/work/read_* $(VIEWS)/work/timing_*; \
	echo "[views] reading back $(VIEWS)"; \
	{ $(call read_back,lef,VIEWS=$(VIEWS) WORK=$(VIEWS)/work,$(VIEW_OPENROAD) flow/views_read_lef.tcl); \
	  $(call read_back,gds,VIEWS=$(VIEWS),$$PYTHON_EXE flow/views_read_gds.py); } & \
	$(foreach mode,$(VIEW_MODES),{ \
	  $(call read_back,committed_$(mode),VIEWS=$(VIEWS) WORK=$(VIEWS)/work MODE=$(mode) READ=committed \
	      READ_SDC=$(VIEW_SDC_$(mode)),$(VIEW_STA) flow/views_read_timing.tcl); \
	  $(call read_back,sdc_$(mode),VIEWS=$(VIEWS) WORK=$(VIEWS)/work MODE=$(mode) READ=handoff \
	      READ_SDC=$(VIEWS)/coyote_rdo_$(mode).sdc,$(VIEW_STA) flow/views_read_timing.tcl); } & ) \
	wait; \
	failed=0; \
	for name in lef $(addprefix sdc_,$(VIEW_MODES)) gds; do \
	    log=$(VIEWS)/work/read_$$name.log; \
	    code=$$(cat $(VIEWS)/work/read_$$name.code 2>/dev/null || echo none); \
	    verdict=$$(grep -E '^(PASS|FAIL) ' $$log | tail -1); \
	    if [ "$$code" = 0 ] && [ "$${verdict%% *}" = PASS ]; then echo "$$verdict"; continue; fi; \
	    failed=1; \
	    case "$$verdict" in \
	        FAIL*) echo "$$verdict (log $$log)";; \
	        *) echo "FAIL $$name: exit code $$code, verdict '$${verdict:-none}' (log $$log)";; \
	    esac; \
	done; \
	echo "[views] read back in $$(( $$(date +%s) - start )) s"; \
	exit $$failed
