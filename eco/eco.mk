# ============================================================================
# eco.mk: release 1.1 as a functional ECO on the 1.0 layout
# ============================================================================

FECO_DIR     = $(BUILD)/feco
FECO_SRC     = $(FECO_DIR)/src
FECO_FINISH  = $(FECO_DIR)/finish
FECO_CONFIG  = signoff/$(TOP)_eco.toml
FECO_PATCHES = eco/rtl.patch eco/tb.patch
FECO_RTL     = $(addprefix $(FECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-bench eco-ci-bench

# ----------------------------------------------------------------------------
# Patched copies of the released RTL and testbench
# ----------------------------------------------------------------------------
# The copy is made again only when the released sources or a patch change.
$(FECO_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(FECO_PATCHES))

$(FECO_SRC)/patched.stamp: $(FECO_SRC)/inputs.stamp
	rm -rf $(FECO_SRC)/rtl $(FECO_SRC)/tb
	cp -r rtl tb $(FECO_SRC)/
	for patch in $(FECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(FECO_RTL): $(FECO_SRC)/patched.stamp

eco-src: $(FECO_SRC)/patched.stamp

eco-bench: eco-src
	signoff run $(FECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_eco.bench

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout and the project's scripts on its netlist
# ----------------------------------------------------------------------------
FECO_FINAL   = $(FECO_FINISH)/$(TOP).def $(FECO_FINISH)/$(TOP).v $(FECO_DIR)/gds/$(TOP).gds
FECO_CHAINS  = $(FECO_FINISH)/chains.txt
FECO_SCRIPTS = NETLIST=$(FECO_FINISH)/$(TOP).v CHAINS=$(FECO_CHAINS) CONFIG=$(FECO_CONFIG) \
               POWER_REPORT=$(BUILD)/signoff/$(TOP)_eco/power/instances.tsv IDCODE_ARG=+expect_idcode=2D4C7001

.PHONY: eco-signoff eco-scripts eco-scripts-bad

eco-signoff: eco-src eco-layout
	$(MAKE) eco-frozen-table || exit 1
	signoff run $(FECO_CONFIG) -j $(THREADS); status=$$?; \
	  $(MAKE) eco-scripts || status=1; \
	  exit $$status

eco-scripts:
	$(MAKE) signoff-scripts $(FECO_SCRIPTS)

eco-scripts-bad:
	$(MAKE) signoff-scripts-bad $(FECO_SCRIPTS)

# The ECO configuration's lock, design and bench checks, as CI runs them
eco-ci-bench: eco-src
	signoff run $(FECO_CONFIG) -j $(THREADS) --only lock,design,bench

include eco/feco.mk

# ----------------------------------------------------------------------------
# Exceptions of the frozen check, committed and compared with the build's
# ----------------------------------------------------------------------------
FECO_FROZEN = signoff/$(TOP)_eco.frozen.toml
FROZEN_TABLE = python3 eco/frozen_table.py --patch $(FECO_DIR)/patch/patch.json \
  --moved $(FECO_DIR)/repair/moved_start_cells.txt

.PHONY: eco-frozen-table eco-frozen-table-bad eco-frozen-update

eco-frozen-table: $(FECO_DIR)/repair/$(TOP).odb
	$(FROZEN_TABLE) --out $(FECO_DIR)/frozen.toml --compare $(FECO_FROZEN)

# A committed table short of one cell must fail the comparison.
eco-frozen-table-bad: $(FECO_DIR)/repair/$(TOP).odb
	@sed '10d' $(FECO_FROZEN) > $(FECO_DIR)/frozen_short.toml
	@if $(FROZEN_TABLE) --out $(FECO_DIR)/frozen_bad.toml --compare $(FECO_DIR)/frozen_short.toml; then \
	  echo "frozen_table.py passed a table short of one cell"; exit 1; \
	else echo "frozen_table.py failed a table short of one cell, as it must"; fi

eco-frozen-update: $(FECO_DIR)/repair/$(TOP).odb
	$(FROZEN_TABLE) --out $(FECO_FROZEN)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout and the gate-level results of its netlist
# ----------------------------------------------------------------------------
FECO_VIEWS = VIEW_FINISH_DIR=$(FECO_FINISH) VIEW_GDS_DIR=$(FECO_DIR)/gds VIEW_CHAINS=$(FECO_CHAINS) \
             VIEWS_DIR=$(FECO_DIR)/views VIEWS_PARENT_DIR=$(FECO_DIR)/views_parent \
             SHIFT_TIMING=$(BUILD)/signoff/$(TOP)_eco/timing/shift IDCODE_ARG=+expect_idcode=2D4C7001

.PHONY: eco-views eco-gate-results

eco-views: eco-layout
	$(MAKE) views $(FECO_VIEWS)

eco-gate-results: eco-layout
	$(MAKE) gate-results $(FECO_VIEWS)
