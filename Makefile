# ============================================================================
# Makefile: build, check and sign off dholak_kvc
# ============================================================================

BUILD   ?= build
TOP      = dholak_kvc
CONFIG   = signoff/$(TOP).toml
THREADS ?= 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc constraints/modes/*.sdc)

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth synth-split equivalence equivalence-bad early bench ci-bench ci signoff clean tools-check

# A stamp holds the sha256 sums of a stage's inputs and is rewritten only
# when they change, so stages redo on content and not on dates.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/signoff_scripts.mk
-include tests/units/units.mk
-include tests/proofs/proofs.mk
-include eco/eco.mk

# The flow's last netlist and layout, or the synthesized netlist without a flow
ifneq ($(wildcard flow/flow.mk),)
FLOW_NETLIST = $(BUILD)/place/$(TOP).v
FLOW_LAYOUT  = $(BUILD)/place/$(TOP).def
else
FLOW_NETLIST = $(BUILD)/synth/$(TOP).v
FLOW_LAYOUT  = $(BUILD)/synth/$(TOP).v
endif

CI_FLOW_TARGETS ?= place check-floorplan check-floorplan-bad
BENCH_CHECKS    ?= lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(TOP).v

synth-split: $(BUILD)/synth/split/modules.txt

$(BUILD)/synth/inputs.stamp: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
equivalence: $(EQUIV_DIR)/equivalent.stamp

$(EQUIV_DIR)/inputs.stamp: $(FLOW_NETLIST) $(BUILD)/synth/$(TOP).v FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(FLOW_NETLIST) $(BUILD)/synth/$(TOP).v $(wildcard tools/*/*.py))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(FLOW_LAYOUT)
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_LAYOUT) --out $(BUILD)/signoff/$(TOP).early

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench

# CI's checks of the bench grow with the project: mutants, then coverage
ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS)

ci:
	$(MAKE) ci-bench
	$(MAKE) synth
	$(MAKE) $(CI_FLOW_TARGETS)
	$(MAKE) early
	$(MAKE) equivalence

# The command's verdict and the project's own scripts both decide the result
signoff: synth $(FLOW_FINAL)
	signoff run $(CONFIG) -j $(THREADS); status=$$?; \
	  $(MAKE) signoff-scripts || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)/synth $(EQUIV_DIR) $(BUILD)/signoff

FORCE:
