# ============================================================================
# eco.mk: functional ECO on the finished layout
# ============================================================================

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# Patches of rtl/ and tb/ for patch -p1, the ECO's sign-off configuration,
# its committed table of frozen-check exceptions, and the IDCODE that the
# patched TAP reads out when the change gives it a new one
ECO_PATCHES ?=
ECO_CONFIG  ?=
ECO_FROZEN  ?=
ECO_IDCODE  ?=
ECO_NAME    ?= $(basename $(notdir $(ECO_CONFIG)))
FECO_DIR     = $(BUILD)/feco

.PHONY: eco-need-patch eco-need-config eco-src eco-bench eco-synth eco-patch eco-layout eco-timing \
        eco-equivalence eco-equivalence-bad eco-frozen-table eco-frozen-table-bad eco-frozen-update \
        eco-signoff eco-scripts eco-scripts-bad

eco-need-patch:
	@test -n "$(strip $(ECO_PATCHES))" || { echo "no ECO patch given: make $(MAKECMDGOALS)" \
	  "ECO_PATCHES='PATCH ...' with patches of rtl/ and tb/ for patch -p1"; exit 1; }
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "no ECO patch file $$patch"; exit 1; }; done

eco-need-config: eco-need-patch
	@test -n "$(strip $(ECO_CONFIG))" || { echo "no ECO sign-off configuration given: make $(MAKECMDGOALS)" \
	  "ECO_CONFIG=signoff/NAME.toml"; exit 1; }
	@test -f $(ECO_CONFIG) || { echo "no ECO sign-off configuration $(ECO_CONFIG)"; exit 1; }

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# The copy is made again only when the sources or a patch change. Its
# design files name the copy's sources, for the ECO's sign-off configuration.
FECO_SRC = $(FECO_DIR)/src
FECO_RTL = $(addprefix $(FECO_SRC)/,$(RTL_FILES))

$(FECO_SRC)/inputs.stamp: eco-need-patch FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(wildcard design*.json) $(ECO_PATCHES))

$(FECO_SRC)/patched.stamp: $(FECO_SRC)/inputs.stamp eco/design_copy.py
	rm -rf $(FECO_SRC)/rtl $(FECO_SRC)/tb
	cp -r rtl tb $(FECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_copy.py --copy $(FECO_SRC) $(wildcard design*.json)
	touch $@

$(FECO_RTL): $(FECO_SRC)/patched.stamp

eco-src: eco-need-patch $(FECO_SRC)/patched.stamp

eco-bench: eco-need-config eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(ECO_NAME).bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The block's own rules run in a build folder of their own, on the copy's
# sources in place of rtl/.
FECO_LOGIC      = $(FECO_DIR)/logic
FECO_LOGIC_ARGS = --no-print-directory BUILD=$(FECO_LOGIC) RTL_FILES="$(FECO_RTL)"
FECO_NETLIST    = $(FECO_LOGIC)/synth/$(TOP).v

eco-synth: eco-need-patch $(FECO_NETLIST)

$(FECO_NETLIST): $(FECO_SRC)/patched.stamp FORCE
	$(MAKE) $(FECO_LOGIC_ARGS) synth

# ----------------------------------------------------------------------------
# Logic patch: the new netlist's cones that the finished one lacks
# ----------------------------------------------------------------------------
FECO_PATCH         = $(FECO_DIR)/patch
FECO_START_NETLIST = $(FINISH_DIR)/$(TOP).v
FECO_START_DEF     = $(FINISH_DIR)/$(TOP).def
FECO_START_DB      = $(FINISH_DIR)/$(TOP).odb
FECO_START_CHAINS  = $(PLACE_DIR)/chains.txt

# A build folder whose finished layout was copied in can set this empty, so
# that make leaves the main flow's stages as they are.
FECO_START_DEPS ?= $(FECO_START_DB) $(FECO_START_NETLIST) $(FECO_START_DEF)

eco-patch: eco-need-patch $(FECO_PATCH)/patch.tcl

$(FECO_PATCH)/inputs.stamp: $(FECO_NETLIST) $(FECO_START_DEPS) FORCE
	$(call content_stamp,$(FECO_NETLIST) $(FECO_START_NETLIST) eco/patch.py)

$(FECO_PATCH)/patch.tcl: $(FECO_PATCH)/inputs.stamp
	/usr/bin/time -o $(FECO_PATCH)/patch.time -f "%e s %M kB" \
	  python3 eco/patch.py --old $(FECO_START_NETLIST) --new $(FECO_NETLIST) --def $(FECO_START_DEF) \
	  $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --out $(FECO_PATCH) > $(FECO_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(FECO_PATCH)/patch.log; exit 1; }
	@cat $(FECO_PATCH)/patch.log

# ----------------------------------------------------------------------------
# Patch, placement of the new cells, stitch and routing of the changed nets
# ----------------------------------------------------------------------------
FECO_ROUTE  = $(FECO_DIR)/route
FECO_REPAIR = $(FECO_DIR)/repair
FECO_FINISH = $(FECO_DIR)/finish
FECO_GDS    = $(FECO_DIR)/gds

eco-layout: eco-need-patch $(FECO_FINISH)/$(TOP).def $(FECO_FINISH)/$(TOP).v $(FECO_GDS)/$(TOP).gds \
  $(FECO_FINISH)/chains.txt $(FECO_FINISH)/layout.png $(FECO_FINISH)/timing_modes.txt $(FECO_DIR)/eco.txt

$(FECO_ROUTE)/inputs.stamp: $(FECO_PATCH)/patch.tcl FORCE
	$(call content_stamp,$(FECO_PATCH)/patch.tcl $(FECO_START_DB) $(FECO_START_CHAINS) $(BACK_END_COMMON) \
	  eco/apply.tcl flow/eco_procs.tcl eco/stitch.py)

$(FECO_ROUTE)/$(TOP).odb: $(FECO_ROUTE)/inputs.stamp
	$(call run_timed_stage,eco/apply.tcl,FLOW_DIR=flow START_DB=$(FECO_START_DB) PATCH=$(FECO_PATCH)/patch.tcl \
	  START_CHAINS=$(FECO_START_CHAINS) OUT_DIR=$(FECO_ROUTE))
	@cat $(FECO_ROUTE)/apply.txt

$(FECO_ROUTE)/$(TOP).spef $(FECO_ROUTE)/chains.txt: $(FECO_ROUTE)/$(TOP).odb

# Each sign-off mode at each corner in a session of its own, with the
# constraints of the grade that the main layout is built at
define feco_mode_timing
	@rm -f $(1)/timing_*_*.txt
	@for mode in $(MODES); do for corner in slow fast; do \
	  $(FLOW_ENV) CORNERS=$$corner MODE=$$mode MODE_SDC=constraints/$${mode}$(LAYOUT_GRADE).sdc DB=$(1)/$(TOP).odb \
	    SPEF=$(1)/$(TOP).spef REPORT=$(1)/timing_$${mode}_$$corner.txt PATHS=$(1)/paths_$${mode}_$$corner.txt \
	    $(PNR) -exit flow/routed_timing.tcl > $(1)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(1)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(MODES),$(1)/timing_$(mode)_slow.txt $(1)/timing_$(mode)_fast.txt) > $(2)
	@grep -E "setup" $(2)
endef

$(FECO_ROUTE)/timing_modes.txt: $(FECO_ROUTE)/$(TOP).odb $(FLOW_COMMON) flow/routed_timing.tcl $(SDC_FILES)
	$(call feco_mode_timing,$(FECO_ROUTE),$@)

eco-timing: eco-need-patch $(FECO_ROUTE)/timing_modes.txt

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

$(FECO_FINISH)/timing_modes.txt: $(FECO_FINISH)/$(TOP).odb $(FLOW_COMMON) flow/routed_timing.tcl $(SDC_FILES)
	$(call feco_mode_timing,$(FECO_FINISH),$@)

$(FECO_FINISH)/layout.png: $(FECO_FINISH)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(FECO_FINISH)/$(TOP).def PICTURE=$@ WIDTH=800 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(FECO_FINISH)/picture.log 2>&1 \
	  || { tail -5 $(FECO_FINISH)/picture.log; exit 1; }

$(FECO_GDS)/$(TOP).gds: $(FECO_FINISH)/$(TOP).odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(FECO_FINISH)/$(TOP).def --top $(TOP) --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

# Figures of the ECO against the start layout
$(FECO_DIR)/eco.txt: $(FECO_FINISH)/timing_modes.txt $(FINISH_DIR)/timing_modes.txt $(FECO_GDS)/$(TOP).gds eco/summary.py
	python3 eco/summary.py --patch $(FECO_PATCH)/patch.txt --apply $(FECO_ROUTE)/apply.txt \
	  --repair $(FECO_REPAIR)/repair.txt --finish $(FECO_FINISH)/finish.txt \
	  --before $(FINISH_DIR) --after $(FECO_FINISH) --out $@
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
eco-equivalence: eco-need-patch $(FECO_FINISH)/$(TOP).v $(FECO_NETLIST)
	$(MAKE) $(FECO_LOGIC_ARGS) equivalence FLOW_NETLIST=$(FECO_FINISH)/$(TOP).v

eco-equivalence-bad: eco-equivalence
	$(MAKE) $(FECO_LOGIC_ARGS) equivalence-bad FLOW_NETLIST=$(FECO_FINISH)/$(TOP).v

# ----------------------------------------------------------------------------
# Exceptions of the frozen check
# ----------------------------------------------------------------------------
# The cells that the patch removes and the start cells that repair moves,
# written from the build and compared with the committed table
FROZEN_TABLE = python3 eco/frozen_table.py --patch $(FECO_PATCH)/patch.json \
  --moved $(FECO_REPAIR)/moved_start_cells.txt --name $(notdir $(or $(ECO_FROZEN),frozen.toml))

eco-frozen-table: eco-need-patch $(FECO_REPAIR)/$(TOP).odb
	$(FROZEN_TABLE) --out $(FECO_DIR)/frozen.toml $(if $(ECO_FROZEN),--compare $(ECO_FROZEN))

# A table short of one cell must fail the comparison.
eco-frozen-table-bad: eco-frozen-table
	@sed '10d' $(FECO_DIR)/frozen.toml > $(FECO_DIR)/frozen_short.toml
	@if $(FROZEN_TABLE) --out $(FECO_DIR)/frozen_bad.toml --compare $(FECO_DIR)/frozen_short.toml; then \
	  echo "frozen_table.py passed a table short of one cell"; exit 1; \
	else echo "frozen_table.py failed a table short of one cell, as it must"; fi

eco-frozen-update: eco-need-patch $(FECO_REPAIR)/$(TOP).odb
	@test -n "$(ECO_FROZEN)" || { echo "no committed table given: make eco-frozen-update" \
	  "ECO_FROZEN=signoff/NAME.frozen.toml"; exit 1; }
	$(FROZEN_TABLE) --out $(ECO_FROZEN)

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout and the project's scripts on its netlist
# ----------------------------------------------------------------------------
FECO_SCRIPTS = NETLIST=$(FECO_FINISH)/$(TOP).v CHAINS=$(FECO_FINISH)/chains.txt CONFIG=$(ECO_CONFIG) \
               POWER_REPORT=$(BUILD)/signoff/$(ECO_NAME)/power/instances.tsv \
               IDCODE_ARG=$(if $(ECO_IDCODE),+expect_idcode=$(ECO_IDCODE))

eco-signoff: eco-need-config eco-layout eco-frozen-table
	signoff run $(ECO_CONFIG) -j $(THREADS); status=$$?; \
	  $(MAKE) eco-scripts || status=1; \
	  exit $$status

eco-scripts: eco-need-config
	$(MAKE) signoff-scripts $(FECO_SCRIPTS)

eco-scripts-bad: eco-need-config
	$(MAKE) signoff-scripts-bad $(FECO_SCRIPTS)
-include eco/metal.mk
