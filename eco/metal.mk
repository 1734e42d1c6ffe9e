# ============================================================================
# metal.mk: metal-only change on the released base layers
# ============================================================================

# ----------------------------------------------------------------------------
# The fix
# ----------------------------------------------------------------------------
# Patches of the released RTL and testbench that the metal carries, its
# two sign-off configurations and IDCODE, and the committed digest of the
# base layers that it must be drawn on. A change gives the first four.
METAL_PATCHES ?=
METAL_CONFIG_1200 ?=
METAL_CONFIG_1000 ?=
METAL_IDCODE  ?=
METAL_DIGEST  ?= eco/base_2_4.digest
METAL_DIR      = $(BUILD)/meco
METAL_PLAN     = $(METAL_DIR)/plan
METAL_ROUTE    = $(METAL_DIR)/route
METAL_FINISH   = $(METAL_DIR)/finish
METAL_GDS      = $(METAL_DIR)/gds
METAL_MAKE     = $(MAKE) --no-print-directory ECO_PATCHES="$(METAL_PATCHES)"

.PHONY: metal-digest metal-digest-bad metal-src metal-synth metal-plan metal-layout metal-clock-bad \
        metal-equivalence metal-equivalence-bad metal-signoff metal-levels metal-scripts metal-scripts-bad metal-bench

# ----------------------------------------------------------------------------
# Base layers of the start layout against the committed digest
# ----------------------------------------------------------------------------
metal-digest: $(FINISH_DIR)/$(TOP).def
	python3 eco/base_digest.py --def $(FINISH_DIR)/$(TOP).def --compare $(METAL_DIGEST)

# The release's digest, written from its finished layout and committed
RELEASE_NAME ?= 2.4

.PHONY: metal-digest-update
metal-digest-update: $(FINISH_DIR)/$(TOP).def
	python3 eco/base_digest.py --def $(FINISH_DIR)/$(TOP).def --write $(METAL_DIGEST) \
	  --source "the finished layout of release $(RELEASE_NAME) ($$(git rev-parse --short HEAD))"

# A start layout with one cell moved by a site must fail the comparison.
metal-digest-bad: $(FINISH_DIR)/$(TOP).def
	@test -f $(METAL_DIGEST) || { echo "no committed digest $(METAL_DIGEST)"; exit 1; }
	@mkdir -p $(METAL_DIR)/bad
	python3 tests/cases/move_one_cell.py --def $(FINISH_DIR)/$(TOP).def --out $(METAL_DIR)/bad/moved.def
	@if python3 eco/base_digest.py --def $(METAL_DIR)/bad/moved.def --compare $(METAL_DIGEST); then \
	  echo "base_digest.py passed a layout with a moved cell"; exit 1; \
	else echo "base_digest.py failed the layout with a moved cell, as it must"; fi

# ----------------------------------------------------------------------------
# Patched copy and its synthesis, by the functional ECO's rules
# ----------------------------------------------------------------------------
metal-src:
	$(METAL_MAKE) eco-src

metal-synth:
	$(METAL_MAKE) eco-synth

metal-bench:
	$(METAL_MAKE) eco-bench ECO_CONFIG=$(METAL_CONFIG_1200)

# ----------------------------------------------------------------------------
# Plan: pin moves and spare cells
# ----------------------------------------------------------------------------
$(METAL_PLAN)/inputs.stamp: FORCE
	@$(METAL_MAKE) eco-synth
	$(call content_stamp,$(FECO_NETLIST) $(FINISH_DIR)/$(TOP).v eco/metal_plan.py)

$(METAL_PLAN)/plan.tcl: $(METAL_PLAN)/inputs.stamp
	python3 eco/metal_plan.py --old $(FINISH_DIR)/$(TOP).v --new $(FECO_NETLIST) --out $(METAL_PLAN)

metal-plan: $(METAL_PLAN)/plan.tcl

# ----------------------------------------------------------------------------
# Pin moves and routing of the changed nets, then the flow's finish stage
# ----------------------------------------------------------------------------
$(METAL_ROUTE)/inputs.stamp: $(METAL_PLAN)/plan.tcl FORCE
	$(call content_stamp,$(METAL_PLAN)/plan.tcl $(FINISH_DIR)/$(TOP).odb $(METAL_DIGEST) $(BACK_END_COMMON) \
	  eco/metal.tcl flow/eco_procs.tcl)

$(METAL_ROUTE)/$(TOP).odb: $(METAL_ROUTE)/inputs.stamp
	python3 eco/base_digest.py --def $(FINISH_DIR)/$(TOP).def --compare $(METAL_DIGEST)
	$(call run_timed_stage,eco/metal.tcl,FLOW_DIR=flow START_DB=$(FINISH_DIR)/$(TOP).odb PLAN=$(METAL_PLAN)/plan.tcl \
	  OUT_DIR=$(METAL_ROUTE))
	@cat $(METAL_ROUTE)/metal.txt

$(METAL_FINISH)/$(TOP).odb: $(METAL_ROUTE)/$(TOP).odb flow/finish.tcl
	$(call run_timed_stage,flow/finish.tcl,ECO_DB=$(METAL_ROUTE)/$(TOP).odb OUT_DIR=$(METAL_FINISH))
	@cat $(METAL_FINISH)/finish.txt
	python3 eco/base_digest.py --def $(METAL_FINISH)/$(TOP).def --compare $(METAL_DIGEST)

$(METAL_FINISH)/$(TOP).def $(METAL_FINISH)/$(TOP).v $(METAL_FINISH)/$(TOP).spef: $(METAL_FINISH)/$(TOP).odb

# The chains are those of the start layout.
$(METAL_FINISH)/chains.txt: $(PLACE_DIR)/chains.txt $(METAL_FINISH)/$(TOP).odb
	cp $(PLACE_DIR)/chains.txt $@

$(METAL_FINISH)/timing_modes.txt: $(METAL_FINISH)/$(TOP).odb $(FLOW_COMMON) flow/routed_timing.tcl $(SDC_FILES)
	$(call feco_mode_timing,$(METAL_FINISH),$@)

$(METAL_FINISH)/layout.png: $(METAL_FINISH)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(METAL_FINISH)/$(TOP).def PICTURE=$@ WIDTH=800 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(METAL_FINISH)/picture.log 2>&1 \
	  || { tail -5 $(METAL_FINISH)/picture.log; exit 1; }

$(METAL_GDS)/$(TOP).gds: $(METAL_FINISH)/$(TOP).odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(METAL_FINISH)/$(TOP).def --top $(TOP) --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

metal-layout: $(METAL_FINISH)/$(TOP).def $(METAL_FINISH)/$(TOP).v $(METAL_GDS)/$(TOP).gds \
  $(METAL_FINISH)/chains.txt $(METAL_FINISH)/layout.png $(METAL_FINISH)/timing_modes.txt

# A plan that clocks a core-clock flop from an APB spare group must stop
# the stage at its clock check, and one that takes a core-clock group's
# flop must pass it.
metal-clock-bad: $(FINISH_DIR)/$(TOP).odb
	@mkdir -p $(METAL_DIR)/bad
	@printf 'set metal_moves {}\nset spare_flops {{spare_g16_ff_0 core_clk}}\n' > $(METAL_DIR)/bad/plan_good.tcl
	@$(FLOW_ENV) FLOW_DIR=flow START_DB=$(FINISH_DIR)/$(TOP).odb PLAN=$(METAL_DIR)/bad/plan_good.tcl \
	  OUT_DIR=$(METAL_DIR)/bad CLOCK_CHECK_ONLY=1 $(PNR) -exit eco/metal.tcl > $(METAL_DIR)/bad/metal_good.log 2>&1 \
	  || { tail -5 $(METAL_DIR)/bad/metal_good.log; echo "metal.tcl refused a core-clock spare flop"; exit 1; }
	@grep "spare flops checked" $(METAL_DIR)/bad/metal_good.log
	@printf 'set metal_moves {}\nset spare_flops {{spare_g40_ff_0 core_clk}}\n' > $(METAL_DIR)/bad/plan.tcl
	@if $(FLOW_ENV) FLOW_DIR=flow START_DB=$(FINISH_DIR)/$(TOP).odb PLAN=$(METAL_DIR)/bad/plan.tcl \
	    OUT_DIR=$(METAL_DIR)/bad CLOCK_CHECK_ONLY=1 $(PNR) -exit eco/metal.tcl > $(METAL_DIR)/bad/metal.log 2>&1; then \
	  echo "metal.tcl passed an apb_pclk spare flop for core-clock logic"; exit 1; \
	elif grep -q "spare flops are on another clock" $(METAL_DIR)/bad/metal.log; then \
	  grep "Spare flop" $(METAL_DIR)/bad/metal.log; echo "metal.tcl stopped at the clock check, as it must"; \
	else tail -5 $(METAL_DIR)/bad/metal.log; echo "metal.tcl stopped without reaching the clock check"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence, sign-off and the project's scripts
# ----------------------------------------------------------------------------
metal-equivalence: $(METAL_FINISH)/$(TOP).v
	$(METAL_MAKE) eco-synth
	$(MAKE) $(FECO_LOGIC_ARGS) equivalence FLOW_NETLIST=$(METAL_FINISH)/$(TOP).v

metal-equivalence-bad: metal-equivalence
	$(MAKE) $(FECO_LOGIC_ARGS) equivalence-bad FLOW_NETLIST=$(METAL_FINISH)/$(TOP).v

METAL_CONFIGS = $(METAL_CONFIG_1200) $(METAL_CONFIG_1000)

# The scripts once on the fixed netlist, each grade's targets against its
# ECO configuration and power
METAL_SCRIPTS = NETLIST=$(METAL_FINISH)/$(TOP).v CHAINS=$(METAL_FINISH)/chains.txt \
  IDCODE_ARG=+expect_idcode=$(METAL_IDCODE) \
  GRADE_CONFIG_1200=$(METAL_CONFIG_1200) GRADE_CONFIG_1000=$(METAL_CONFIG_1000) \
  GRADE_POWER_1200=$(BUILD)/signoff/$(basename $(notdir $(METAL_CONFIG_1200)))/power/instances.tsv \
  GRADE_POWER_1000=$(BUILD)/signoff/$(basename $(notdir $(METAL_CONFIG_1000)))/power/instances.tsv

metal-scripts:
	$(MAKE) --no-print-directory signoff-scripts $(METAL_SCRIPTS)

metal-scripts-bad:
	$(MAKE) --no-print-directory signoff-scripts-bad $(METAL_SCRIPTS)

metal-signoff: metal-layout
	status=0; \
	$(MAKE) metal-frozen-table || status=1; \
	$(MAKE) metal-check-floorplan || status=1; \
	$(MAKE) metal-levels || status=1; \
	$(MAKE) metal-scripts || status=1; \
	exit $$status

metal-levels:
	@test -n "$(strip $(METAL_CONFIGS))" || { echo "no sign-off configurations given: make $@" \
	  "METAL_CONFIG_1200=signoff/NAME.toml METAL_CONFIG_1000=signoff/NAME.toml"; exit 1; }
	$(call signoff_side_by_side,$(METAL_CONFIGS))

# ----------------------------------------------------------------------------
# Exceptions of the frozen check
# ----------------------------------------------------------------------------
# The spares used and the cells reconnected, written from the build and
# compared with the committed table
METAL_FROZEN ?= signoff/$(TOP)_metal.frozen.toml
METAL_FROZEN_TABLE = python3 eco/metal_frozen.py --plan $(METAL_PLAN)/plan.json \
  --reconnected $(METAL_ROUTE)/reconnected_cells.txt --name $(notdir $(METAL_FROZEN))

.PHONY: metal-frozen-table metal-frozen-table-bad metal-frozen-update

metal-frozen-table: $(METAL_ROUTE)/$(TOP).odb
	$(METAL_FROZEN_TABLE) --out $(METAL_DIR)/frozen.toml --compare $(METAL_FROZEN)

# A table short of one cell must fail the comparison.
metal-frozen-table-bad: metal-frozen-table
	@awk 'BEGIN {dropped = 0} /^(  "|#   )/ && !dropped {dropped = 1; next} {print}' $(METAL_DIR)/frozen.toml \
	  > $(METAL_DIR)/frozen_short.toml
	@if $(METAL_FROZEN_TABLE) --out $(METAL_DIR)/frozen_bad.toml --compare $(METAL_DIR)/frozen_short.toml; then \
	  echo "metal_frozen.py passed a table short of one cell"; exit 1; \
	else echo "metal_frozen.py failed a table short of one cell, as it must"; fi

metal-frozen-update: $(METAL_ROUTE)/$(TOP).odb
	$(METAL_FROZEN_TABLE) --out $(METAL_FROZEN)

# ----------------------------------------------------------------------------
# Hand-off views of the fixed layout
# ----------------------------------------------------------------------------
.PHONY: metal-views

metal-views: metal-layout
	$(MAKE) --no-print-directory views VIEWS_DIR=$(METAL_DIR)/views VIEWS_PARENT_DIR=$(METAL_DIR)/views_parent \
	  VIEW_FINISH_DIR=$(METAL_FINISH) VIEW_GDS_DIR=$(METAL_GDS) VIEW_CHAINS=$(METAL_FINISH)/chains.txt

# ----------------------------------------------------------------------------
# Floorplan and scan check of the fixed layout
# ----------------------------------------------------------------------------
# The spares that the fix uses may leave their tie nets; every other spare
# must stand as inserted.
METAL_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(METAL_FINISH)/$(TOP).def \
  --chains $(METAL_FINISH)/chains.txt --floorplan-def $(FLOORPLAN_DIR)/$(TOP).def \
  --settings flow/settings.tcl --interface doc/interface.rst --spares doc/spec/spares.rst

.PHONY: metal-check-floorplan metal-check-floorplan-bad

metal-check-floorplan: $(METAL_FINISH)/$(TOP).def $(METAL_FINISH)/chains.txt
	$(METAL_CHECK_FLOORPLAN) --used $(METAL_PLAN)/spares_used.txt

# A spare taken off its tie net without being listed as used, and a used
# cell that is no spare, must each fail.
metal-check-floorplan-bad: $(METAL_FINISH)/$(TOP).def $(METAL_FINISH)/chains.txt
	@if $(METAL_CHECK_FLOORPLAN) --used $(METAL_PLAN)/spares_used.txt --edit tests/cases/floorplan_spare_untied.edit \
	    > $(METAL_DIR)/bad/untied.log 2>&1; then \
	  echo "check_floorplan.py passed an unlisted spare off its tie net"; exit 1; \
	else grep FAIL $(METAL_DIR)/bad/untied.log | head -2; fi
	@echo _059510_ > $(METAL_DIR)/bad/used_not_spare.txt
	@if $(METAL_CHECK_FLOORPLAN) --used $(METAL_DIR)/bad/used_not_spare.txt > $(METAL_DIR)/bad/not_spare.log 2>&1; then \
	  echo "check_floorplan.py passed a used cell that is no spare"; exit 1; \
	else grep FAIL $(METAL_DIR)/bad/not_spare.log | head -2; fi
	@echo "check_floorplan.py failed both bad cases, as it must"

# ----------------------------------------------------------------------------
# Picture of the fixed layout for the README
# ----------------------------------------------------------------------------
.PHONY: metal-doc-picture

metal-doc-picture: $(METAL_FINISH)/$(TOP).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(METAL_FINISH)/$(TOP).def PICTURE=doc/layout.png WIDTH=400 SHOW_POWER=0 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(METAL_FINISH)/doc_picture.log 2>&1 \
	  || { tail -5 $(METAL_FINISH)/doc_picture.log; exit 1; }
