# ============================================================================
# flow.mk: floorplan, scan and placement stages
# ============================================================================

FLOW_SDC       ?= constraints/flow.sdc
SYNTH_NETLIST  ?= $(BUILD)/synth/$(TOP).v
FLOORPLAN_DIR   = $(BUILD)/floorplan
SCAN_DIR        = $(BUILD)/scan
PLACE_DIR       = $(BUILD)/place
FLOW_COMMON     = flow/settings.tcl flow/read_design.tcl
FLOW_ENV        = env TOP=$(TOP) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC)
CASES           = tests/cases
MODES           = func shift capture bist

.PHONY: floorplan place check-floorplan check-floorplan-bad bumps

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
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.py flow/power_grid.tcl)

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
	$(call content_stamp,$(SCAN_DIR)/stitched.odb $(FLOW_SDC) $(wildcard constraints/*.sdc) $(FLOW_COMMON) flow/place.tcl)

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/place.stamp
	$(call run_stage,flow/place.tcl,STITCHED_DB=$(SCAN_DIR)/stitched.odb OUT_DIR=$(PLACE_DIR))
	@cat $(PLACE_DIR)/timing.txt $(PLACE_DIR)/congestion.txt

$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DIR)/$(TOP).def PICTURE=$@ WIDTH=1000 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }

# Each sign-off mode's constraints on the placed design, ideal clocks
$(PLACE_DIR)/timing_modes.txt: $(PLACE_DIR)/$(TOP).odb flow/mode_timing.tcl $(wildcard constraints/*.sdc)
	@for mode in $(MODES); do \
	  $(FLOW_ENV) MODE=$$mode MODE_SDC=constraints/$$mode.sdc PLACED_DB=$(PLACE_DIR)/$(TOP).odb \
	    REPORT=$(PLACE_DIR)/timing_$$mode.txt PATHS=$(PLACE_DIR)/timing_paths_$$mode.txt \
	    $(PNR) -exit flow/mode_timing.tcl > $(PLACE_DIR)/mode_timing_$$mode.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/mode_timing_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(PLACE_DIR)/timing_$(mode).txt) > $@
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan and scan check, and its failure on a bad input
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def \
  --chains $(PLACE_DIR)/chains.txt --floorplan-def $(FLOORPLAN_DIR)/$(TOP).def \
  --settings flow/settings.tcl --interface doc/interface.rst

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
