# ============================================================================
# flow.mk: floorplan, scan and placement stages
# ============================================================================

FLOW_SDC       ?= constraints/flow.sdc
SYNTH_NETLIST  ?= $(BUILD)/synth/$(TOP).v
FLOORPLAN_DIR   = $(BUILD)/floorplan
SCAN_DIR        = $(BUILD)/scan
PLACE_DIR       = $(BUILD)/place
FLOW_COMMON     = flow/settings.tcl flow/read_design.tcl
FLOW_ENV        = env TOP=$(TOP) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
CASES           = tests/cases
MODES           = func shift capture bist
LAYOUT_GRADE    = _1200

.PHONY: floorplan place check-floorplan check-floorplan-bad bumps structures

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/layout.png $(PLACE_DIR)/timing_modes.txt

# Runs a stage script in the layout tool; the log stays beside the outputs.
define run_stage
	@mkdir -p $(@D)
	$(FLOW_ENV) $(2) $(PNR) -exit $(1) > $(@D)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -30 $(@D)/$(notdir $(basename $(1))).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, keep-out, pins, taps and power grid
# ----------------------------------------------------------------------------
$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/spares.tcl flow/pins.py flow/pin_positions.txt flow/power_grid.tcl)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.stamp
	$(call run_stage,flow/floorplan.tcl,NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(FLOORPLAN_DIR))
	@cat $(FLOORPLAN_DIR)/derivation.txt

# ----------------------------------------------------------------------------
# Scan swap, first global placement, stitch
# ----------------------------------------------------------------------------
$(SCAN_DIR)/swap.stamp: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_COMMON) flow/scan_swap.tcl)

$(SCAN_DIR)/swapped.odb: $(SCAN_DIR)/swap.stamp
	$(call run_stage,flow/scan_swap.tcl,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb OUT_DIR=$(SCAN_DIR))

$(PLACE_DIR)/global.stamp: $(SCAN_DIR)/swapped.odb FORCE
	$(call content_stamp,$(SCAN_DIR)/swapped.odb $(FLOW_SDC) $(FLOW_COMMON) flow/global_place.tcl)

$(PLACE_DIR)/global.odb: $(PLACE_DIR)/global.stamp
	$(call run_stage,flow/global_place.tcl,SWAPPED_DB=$(SCAN_DIR)/swapped.odb OUT_DIR=$(PLACE_DIR))

$(SCAN_DIR)/stitch.stamp: $(PLACE_DIR)/global.odb FORCE
	$(call content_stamp,$(PLACE_DIR)/global.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/stitch.py)

$(SCAN_DIR)/stitched.odb: $(SCAN_DIR)/stitch.stamp
	$(call run_stage,flow/scan_stitch.tcl,GLOBAL_DB=$(PLACE_DIR)/global.odb CHAINS=$(PLACE_DIR)/chains.txt OUT_DIR=$(SCAN_DIR))
	@grep -E "^(Scan|stitch.py)" $(SCAN_DIR)/scan_stitch.log

# ----------------------------------------------------------------------------
# Placement after stitching, timing report and picture
# ----------------------------------------------------------------------------
$(PLACE_DIR)/place.stamp: $(SCAN_DIR)/stitched.odb FORCE
	$(call content_stamp,$(SCAN_DIR)/stitched.odb $(FLOW_SDC) $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl $(LAYOUT_HOOKS))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/place.stamp
	$(call run_stage,flow/place.tcl,STITCHED_DB=$(SCAN_DIR)/stitched.odb OUT_DIR=$(PLACE_DIR))
	@cat $(PLACE_DIR)/timing.txt $(PLACE_DIR)/congestion.txt

$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DIR)/$(TOP).def PICTURE=$@ WIDTH=1000 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }

# Each sign-off mode's constraints on the placed design, ideal clocks
$(PLACE_DIR)/timing_modes.txt: $(PLACE_DIR)/$(TOP).odb flow/mode_timing.tcl $(SDC_FILES)
	@for mode in $(MODES); do \
	  $(FLOW_ENV) MODE=$$mode MODE_SDC=constraints/$${mode}$(LAYOUT_GRADE).sdc PLACED_DB=$(PLACE_DIR)/$(TOP).odb \
	    REPORT=$(PLACE_DIR)/timing_$$mode.txt PATHS=$(PLACE_DIR)/timing_paths_$$mode.txt \
	    $(PNR) -exit flow/mode_timing.tcl > $(PLACE_DIR)/mode_timing_$$mode.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/mode_timing_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(PLACE_DIR)/timing_$(mode).txt) > $@
	@cat $@

# Setup slack of each critical structure in func and bist, at the faster grade
structures: $(PLACE_DIR)/structures_func.txt $(PLACE_DIR)/structures_bist.txt

$(PLACE_DIR)/structures_%.txt: $(PLACE_DIR)/$(TOP).odb flow/structure_slack.tcl $(SDC_FILES)
	$(FLOW_ENV) MODE=$* MODE_SDC=constraints/$*$(LAYOUT_GRADE).sdc DB=$< REPORT=$@ \
	  $(PNR) -exit flow/structure_slack.tcl > $(@D)/structures_$*.log 2>&1 || { tail -20 $(@D)/structures_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan check, and its failure on a bad input
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def \
  --chains $(PLACE_DIR)/chains.txt --floorplan-def $(FLOORPLAN_DIR)/$(TOP).def \
  --settings flow/settings.tcl --interface doc/interface.rst --spares doc/spec/spares.rst

check-floorplan: $(PLACE_DIR)/$(TOP).odb
	$(CHECK_FLOORPLAN)

# Each bad case must make the check fail; a case that passes fails here.
check-floorplan-bad: $(PLACE_DIR)/$(TOP).odb
	@for edit in $(wildcard $(CASES)/floorplan_*.edit); do \
	  if $(CHECK_FLOORPLAN) --edit $$edit > $(PLACE_DIR)/bad_case.log 2>&1; then \
	    echo "check_floorplan.py passed the bad case $$edit"; exit 1; \
	  else \
	    echo "check_floorplan.py failed $$edit as it must:"; grep FAIL $(PLACE_DIR)/bad_case.log | head -3; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Bumps and supply sources for sign-off
# ----------------------------------------------------------------------------
bumps: $(FLOORPLAN_DIR)/$(TOP).odb
	python3 scripts/bumps.py --def $(FLOORPLAN_DIR)/$(TOP).def --settings flow/settings.tcl \
	  --out $(FLOORPLAN_DIR)/power_sources.toml

# ============================================================================
# Back end: clock tree, global and detailed routing, ECO, fill, GDS, views
# ============================================================================

CTS_DIR         = $(BUILD)/cts
GROUTE_DIR      = $(BUILD)/groute
ROUTE_DIR       = $(BUILD)/route
ECO_DIR         = $(BUILD)/eco
FINISH_DIR      = $(BUILD)/finish
GDS_DIR         = $(BUILD)/gds
PYTHON_EXE     ?= python3
LAYOUT_HOOKS    = tools/layout_hooks.tcl
BACK_END_COMMON = $(FLOW_COMMON) flow/settings_back_end.tcl $(LAYOUT_HOOKS)
SCENES          = CORNERS="slow fast"
FINAL_FILES     = $(FINISH_DIR)/$(TOP).def $(FINISH_DIR)/$(TOP).v $(GDS_DIR)/$(TOP).gds
FLOW_FINAL      = $(FINAL_FILES)

.PHONY: cts groute route eco finish gds layout stage-times doc-picture check-finish structures-final

cts:    $(CTS_DIR)/$(TOP).odb
groute: $(GROUTE_DIR)/$(TOP).odb
route:  $(ROUTE_DIR)/$(TOP).odb
eco:    $(ECO_DIR)/$(TOP).odb
finish: $(FINISH_DIR)/$(TOP).odb $(FINISH_DIR)/layout.png $(FINISH_DIR)/timing_modes.txt
gds:    $(GDS_DIR)/$(TOP).gds
layout: $(FINAL_FILES) $(FINISH_DIR)/layout.png $(FINISH_DIR)/timing_modes.txt stage-times

# Runs a stage script as run_stage does, and keeps its wall time and peak
# memory in STAGE.time beside the log.
define run_timed_stage
	@mkdir -p $(@D)
	$(FLOW_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(2) /usr/bin/time -o $(@D)/$(notdir $(basename $(1))).time -f "%e s %M kB" \
	  $(PNR) -exit $(1) > $(@D)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -30 $(@D)/$(notdir $(basename $(1))).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Clock tree and repair at both corners
# ----------------------------------------------------------------------------
$(CTS_DIR)/inputs.stamp: $(PLACE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(PLACE_DIR)/$(TOP).odb $(SDC_FILES) $(BACK_END_COMMON) flow/cts.tcl)

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.stamp
	$(call run_timed_stage,flow/cts.tcl,$(SCENES) PLACED_DB=$(PLACE_DIR)/$(TOP).odb OUT_DIR=$(CTS_DIR))
	@cat $(CTS_DIR)/timing.txt

# ----------------------------------------------------------------------------
# Global routes, judged before detailed routing
# ----------------------------------------------------------------------------
$(GROUTE_DIR)/inputs.stamp: $(CTS_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(CTS_DIR)/$(TOP).odb $(SDC_FILES) $(BACK_END_COMMON) flow/global_route.tcl)

$(GROUTE_DIR)/$(TOP).odb: $(GROUTE_DIR)/inputs.stamp
	$(call run_timed_stage,flow/global_route.tcl,$(SCENES) CTS_DB=$(CTS_DIR)/$(TOP).odb OUT_DIR=$(GROUTE_DIR))
	@cat $(GROUTE_DIR)/timing.txt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
$(ROUTE_DIR)/inputs.stamp: $(GROUTE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(GROUTE_DIR)/$(TOP).odb $(BACK_END_COMMON) flow/route.tcl)

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.stamp
	$(call run_timed_stage,flow/route.tcl,GROUTE_DB=$(GROUTE_DIR)/$(TOP).odb OUT_DIR=$(ROUTE_DIR))
	@cat $(ROUTE_DIR)/route.txt

# ----------------------------------------------------------------------------
# ECO on the routed design, extracted at both corners
# ----------------------------------------------------------------------------
$(ECO_DIR)/inputs.stamp: $(ROUTE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(ROUTE_DIR)/$(TOP).odb $(SDC_FILES) $(BACK_END_COMMON) flow/eco.tcl flow/eco_procs.tcl)

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.stamp
	$(call run_timed_stage,flow/eco.tcl,$(SCENES) ROUTED_DB=$(ROUTE_DIR)/$(TOP).odb OUT_DIR=$(ECO_DIR))
	@cat $(ECO_DIR)/timing.txt

# ----------------------------------------------------------------------------
# Fill, final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------
$(FINISH_DIR)/inputs.stamp: $(ECO_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(ECO_DIR)/$(TOP).odb $(BACK_END_COMMON) flow/finish.tcl)

$(FINISH_DIR)/$(TOP).odb: $(FINISH_DIR)/inputs.stamp
	$(call run_timed_stage,flow/finish.tcl,ECO_DB=$(ECO_DIR)/$(TOP).odb OUT_DIR=$(FINISH_DIR))
	@cat $(FINISH_DIR)/finish.txt

$(FINISH_DIR)/$(TOP).def $(FINISH_DIR)/$(TOP).v $(FINISH_DIR)/$(TOP).spef: $(FINISH_DIR)/$(TOP).odb

$(FINISH_DIR)/layout.png: $(FINISH_DIR)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(FINISH_DIR)/$(TOP).def PICTURE=$@ WIDTH=800 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(FINISH_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FINISH_DIR)/picture.log; exit 1; }

# Each sign-off mode at each corner in a session of its own, on the
# extracted parasitics
$(FINISH_DIR)/timing_modes.txt: $(FINISH_DIR)/$(TOP).odb $(FLOW_COMMON) flow/routed_timing.tcl $(SDC_FILES)
	@rm -f $(FINISH_DIR)/timing_*_*.txt
	@for mode in $(MODES); do for corner in slow fast; do \
	  $(FLOW_ENV) CORNERS=$$corner MODE=$$mode MODE_SDC=constraints/$${mode}$(LAYOUT_GRADE).sdc DB=$(FINISH_DIR)/$(TOP).odb \
	    SPEF=$(FINISH_DIR)/$(TOP).spef REPORT=$(FINISH_DIR)/timing_$${mode}_$$corner.txt \
	    PATHS=$(FINISH_DIR)/paths_$${mode}_$$corner.txt \
	    $(PNR) -exit flow/routed_timing.tcl > $(FINISH_DIR)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(FLOW_ENV) CORNERS=typical MODE=func MODE_SDC=constraints/func$(LAYOUT_GRADE).sdc DB=$(FINISH_DIR)/$(TOP).odb \
	  SPEF=$(FINISH_DIR)/$(TOP).spef REPORT=$(FINISH_DIR)/timing_func_typical.txt \
	  PATHS=$(FINISH_DIR)/paths_func_typical.txt \
	  $(PNR) -exit flow/routed_timing.tcl > $(FINISH_DIR)/timing_func_typical.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/timing_func_typical.log; exit 1; }
	cat $(FINISH_DIR)/timing_*_*.txt > $@
	@cat $@

# Setup slack of each critical structure on the extracted layout
structures-final: $(FINISH_DIR)/structures_func.txt $(FINISH_DIR)/structures_bist.txt

$(FINISH_DIR)/structures_%.txt: $(FINISH_DIR)/$(TOP).odb flow/structure_slack.tcl $(SDC_FILES)
	$(FLOW_ENV) CORNERS=slow MODE=$* MODE_SDC=constraints/$*$(LAYOUT_GRADE).sdc DB=$< SPEF=$(FINISH_DIR)/$(TOP).spef \
	  REPORT=$@ $(PNR) -exit flow/structure_slack.tcl > $(@D)/structures_$*.log 2>&1 || { tail -20 $(@D)/structures_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS: the DEF merged with the cells' layouts
# ----------------------------------------------------------------------------
$(GDS_DIR)/$(TOP).gds: $(FINISH_DIR)/$(TOP).odb flow/gds.py
	@mkdir -p $(@D)
	/usr/bin/time -o $(GDS_DIR)/gds.time -f "%e s %M kB" \
	  $(PYTHON_EXE) flow/gds.py --def $(FINISH_DIR)/$(TOP).def --top $(TOP) --out $@ \
	  > $(GDS_DIR)/gds.log 2>&1 || { tail -20 $(GDS_DIR)/gds.log; exit 1; }
	@tail -3 $(GDS_DIR)/gds.log

# The floorplan and scan check again on the final DEF: keep-out, layers,
# pins and chains after routing and fill
check-finish: $(FINISH_DIR)/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(FINISH_DIR)/$(TOP).def \
	  --chains $(PLACE_DIR)/chains.txt --floorplan-def $(FLOORPLAN_DIR)/$(TOP).def \
	  --settings flow/settings.tcl --interface doc/interface.rst --spares doc/spec/spares.rst

# The README's picture, committed, from the final DEF at a small size
doc-picture: $(FINISH_DIR)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(FINISH_DIR)/$(TOP).def PICTURE=doc/layout.png WIDTH=400 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(FINISH_DIR)/doc_picture.log 2>&1 \
	  || { tail -5 $(FINISH_DIR)/doc_picture.log; exit 1; }

stage-times:
	@for stage in $(CTS_DIR)/cts $(GROUTE_DIR)/global_route $(ROUTE_DIR)/route $(ECO_DIR)/eco \
	  $(FINISH_DIR)/finish $(GDS_DIR)/gds; do \
	  test -f $$stage.time && printf "%-14s %s\n" $$(basename $$stage) "$$(tail -1 $$stage.time)"; \
	done; true

# ----------------------------------------------------------------------------
# Hand-off views and their read-back by a parent
# ----------------------------------------------------------------------------
include flow/views.mk

# ----------------------------------------------------------------------------
# Grant ends
# ----------------------------------------------------------------------------
# Setup slack of the ends that a bank's grant reaches, placed and routed
.PHONY: grant-slack grant-slack-final
grant-slack: $(PLACE_DIR)/grant_func.txt
grant-slack-final: $(FINISH_DIR)/grant_func.txt

$(PLACE_DIR)/grant_%.txt: $(PLACE_DIR)/$(TOP).odb flow/grant_slack.tcl $(SDC_FILES)
	$(FLOW_ENV) MODE=$* MODE_SDC=constraints/$*$(LAYOUT_GRADE).sdc DB=$< REPORT=$@ \
	  $(PNR) -exit flow/grant_slack.tcl > $(@D)/grant_$*.log 2>&1 || { tail -20 $(@D)/grant_$*.log; exit 1; }

$(FINISH_DIR)/grant_%.txt: $(FINISH_DIR)/$(TOP).odb flow/grant_slack.tcl $(SDC_FILES)
	$(FLOW_ENV) CORNERS=slow MODE=$* MODE_SDC=constraints/$*$(LAYOUT_GRADE).sdc DB=$< SPEF=$(FINISH_DIR)/$(TOP).spef REPORT=$@ \
	  $(PNR) -exit flow/grant_slack.tcl > $(@D)/grant_$*.log 2>&1 || { tail -20 $(@D)/grant_$*.log; exit 1; }
