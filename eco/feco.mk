# ============================================================================
# feco.mk: functional ECO of release 1.1 on the 1.0 layout
# ============================================================================

FECO_SYNTH  = $(FECO_DIR)/synth
FECO_PATCH  = $(FECO_DIR)/patch

.PHONY: eco-synth eco-patch eco-layout eco-timing eco-equivalence eco-equivalence-bad

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
eco-synth: $(FECO_SYNTH)/$(TOP).v

$(FECO_SYNTH)/inputs.stamp: $(FECO_SRC)/patched.stamp FORCE
	$(call content_stamp,eco/design.json $(FECO_RTL) $(SDC_FILES) tools/synth.tcl)

# ----------------------------------------------------------------------------
# Logic patch: the new netlist's cones that the routed one lacks
# ----------------------------------------------------------------------------
FECO_START_NETLIST = $(FINISH_DIR)/$(TOP).v
FECO_START_DEF     = $(FINISH_DIR)/$(TOP).def
FECO_START_DB      = $(FINISH_DIR)/$(TOP).odb
FECO_START_CHAINS  = $(PLACE_DIR)/chains.txt

# The 1.0 layout that the ECO starts from. A build folder whose 1.0 stages
# were copied in can set this empty, so that make leaves them as they are.
FECO_START_DEPS ?= $(FECO_START_DB) $(FECO_START_NETLIST) $(FECO_START_DEF)

eco-patch: $(FECO_PATCH)/patch.tcl

$(FECO_PATCH)/inputs.stamp: $(FECO_SYNTH)/$(TOP).v $(FECO_START_DEPS) FORCE
	$(call content_stamp,$(FECO_SYNTH)/$(TOP).v $(FECO_START_NETLIST) eco/patch.py)

$(FECO_PATCH)/patch.tcl: $(FECO_PATCH)/inputs.stamp
	/usr/bin/time -o $(FECO_PATCH)/patch.time -f "%e s %M kB" \
	  python3 eco/patch.py --old $(FECO_START_NETLIST) --new $(FECO_SYNTH)/$(TOP).v --def $(FECO_START_DEF) \
	  $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --out $(FECO_PATCH) > $(FECO_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(FECO_PATCH)/patch.log; exit 1; }
	@cat $(FECO_PATCH)/patch.log

# ----------------------------------------------------------------------------
# Patch, placement of the new cells, stitch and routing of the changed nets
# ----------------------------------------------------------------------------
FECO_ROUTE  = $(FECO_DIR)/route
FECO_REPAIR = $(FECO_DIR)/repair
FECO_GDS    = $(FECO_DIR)/gds
FECO_FILES  = $(FECO_FINISH)/$(TOP).def $(FECO_FINISH)/$(TOP).v $(FECO_GDS)/$(TOP).gds

eco-layout: $(FECO_FILES) $(FECO_FINISH)/chains.txt $(FECO_FINISH)/layout.png $(FECO_FINISH)/timing_modes.txt \
  $(FECO_DIR)/eco.txt

$(FECO_ROUTE)/inputs.stamp: $(FECO_PATCH)/patch.tcl FORCE
	$(call content_stamp,$(FECO_PATCH)/patch.tcl $(FECO_START_DB) $(FECO_START_CHAINS) $(BACK_END_COMMON) eco/apply.tcl flow/eco_procs.tcl eco/stitch.py)

$(FECO_ROUTE)/$(TOP).odb: $(FECO_ROUTE)/inputs.stamp
	$(call run_timed_stage,eco/apply.tcl,FLOW_DIR=flow START_DB=$(FECO_START_DB) PATCH=$(FECO_PATCH)/patch.tcl \
	  START_CHAINS=$(FECO_START_CHAINS) OUT_DIR=$(FECO_ROUTE))
	@cat $(FECO_ROUTE)/apply.txt

$(FECO_ROUTE)/$(TOP).spef $(FECO_ROUTE)/chains.txt: $(FECO_ROUTE)/$(TOP).odb

# Each sign-off mode at each corner in a session of its own, as for 1.0
define feco_mode_timing
	@rm -f $(1)/timing_*_*.txt
	@for mode in $(MODES); do for corner in slow fast; do \
	  $(FLOW_ENV) CORNERS=$$corner MODE=$$mode MODE_SDC=constraints/$$mode.sdc DB=$(1)/$(TOP).odb \
	    SPEF=$(1)/$(TOP).spef REPORT=$(1)/timing_$${mode}_$$corner.txt \
	    PATHS=$(1)/paths_$${mode}_$$corner.txt \
	    $(PNR) -exit flow/routed_timing.tcl > $(1)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(1)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(MODES),$(1)/timing_$(mode)_slow.txt $(1)/timing_$(mode)_fast.txt) > $(2)
endef

$(FECO_ROUTE)/timing_modes.txt: $(FECO_ROUTE)/$(TOP).odb $(FLOW_COMMON) flow/routed_timing.tcl $(wildcard constraints/*.sdc)
	$(call feco_mode_timing,$(FECO_ROUTE),$@)
	@grep -E "setup" $@

eco-timing: $(FECO_ROUTE)/timing_modes.txt

# ----------------------------------------------------------------------------
# Repair where the reports show a miss, then fill and final files
# ----------------------------------------------------------------------------
$(FECO_REPAIR)/$(TOP).odb: $(FECO_ROUTE)/timing_modes.txt eco/repair.tcl flow/eco_procs.tcl
	$(call run_timed_stage,eco/repair.tcl,$(SCENES) FLOW_DIR=flow PATCHED_DB=$(FECO_ROUTE)/$(TOP).odb \
	  START_CELLS=$(FECO_ROUTE)/start_cells.txt MISSED=$$(grep -cE "(setup|hold) +-" $(FECO_ROUTE)/timing_modes.txt) \
	  OUT_DIR=$(FECO_REPAIR))
	@cat $(FECO_REPAIR)/repair.txt

$(FECO_FINISH)/$(TOP).odb: $(FECO_REPAIR)/$(TOP).odb flow/finish.tcl
	$(call run_timed_stage,flow/finish.tcl,ECO_DB=$(FECO_REPAIR)/$(TOP).odb OUT_DIR=$(FECO_FINISH))
	@cat $(FECO_FINISH)/finish.txt

$(FECO_FINISH)/$(TOP).def $(FECO_FINISH)/$(TOP).v $(FECO_FINISH)/$(TOP).spef: $(FECO_FINISH)/$(TOP).odb

# The rewritten chain definitions go with the final netlist.
$(FECO_FINISH)/chains.txt: $(FECO_ROUTE)/chains.txt $(FECO_FINISH)/$(TOP).odb
	cp $(FECO_ROUTE)/chains.txt $@

$(FECO_FINISH)/timing_modes.txt: $(FECO_FINISH)/$(TOP).odb flow/routed_timing.tcl
	$(call feco_mode_timing,$(FECO_FINISH),$@)
	@grep -E "setup" $@

$(FECO_FINISH)/layout.png: $(FECO_FINISH)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(FECO_FINISH)/$(TOP).def PICTURE=$@ WIDTH=800 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(FECO_FINISH)/picture.log 2>&1 \
	  || { tail -5 $(FECO_FINISH)/picture.log; exit 1; }

$(FECO_GDS)/$(TOP).gds: $(FECO_FINISH)/$(TOP).odb flow/gds.py
	@mkdir -p $(@D)
	/usr/bin/time -o $(FECO_GDS)/gds.time -f "%e s %M kB" \
	  $(PYTHON_EXE) flow/gds.py --def $(FECO_FINISH)/$(TOP).def --top $(TOP) --out $@ \
	  > $(FECO_GDS)/gds.log 2>&1 || { tail -20 $(FECO_GDS)/gds.log; exit 1; }
	@tail -3 $(FECO_GDS)/gds.log

# Figures of the ECO against the 1.0 layout
$(FECO_DIR)/eco.txt: $(FECO_FINISH)/timing_modes.txt $(FINISH_DIR)/timing_modes.txt $(FECO_GDS)/$(TOP).gds eco/summary.py
	python3 eco/summary.py --patch $(FECO_PATCH)/patch.txt --apply $(FECO_ROUTE)/apply.txt \
	  --repair $(FECO_REPAIR)/repair.txt --finish $(FECO_FINISH)/finish.txt \
	  --before $(FINISH_DIR) --after $(FECO_FINISH) --out $@
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
# The job and its failing case are rules of tools/tools.mk.
FECO_EQUIV = $(FECO_DIR)/equivalence

eco-equivalence: $(FECO_EQUIV)/equivalent.stamp
