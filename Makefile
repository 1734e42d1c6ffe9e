# ============================================================================
# Makefile: build, check and sign off dholak_kvc
# ============================================================================

BUILD   ?= build
TOP      = dholak_kvc
# One layout, signed off at the 1.2 GHz grade and at the 1.0 GHz base grade
CONFIG   = signoff/$(TOP)_1200.toml
CONFIGS  = signoff/$(TOP)_1200.toml signoff/$(TOP).toml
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
-include tools/bench_cases.mk
-include tests/units/units.mk
-include tests/proofs/proofs.mk
-include eco/eco.mk
-include $(sort $(wildcard tools/dft_*.mk))
-include $(sort $(wildcard dft/*.mk tests/dft/*.mk))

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
# Both grades side by side, each with half the threads and its own log
early: $(FLOW_LAYOUT)
	@mkdir -p $(BUILD)/signoff
	@status=0; pids=""; \
	for config in $(CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $$(( ($(THREADS) + 1) / 2 )) --early $(FLOW_LAYOUT) \
	    --out $(BUILD)/signoff/$$name.early > $(BUILD)/signoff/$$name.early.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CONFIGS); do cat $(BUILD)/signoff/$$(basename $$config .toml).early.log; done; \
	exit $$status

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench

# The grades share the bench, which runs once, at the faster grade's clock;
# the base grade's configuration is read and its design file checked.
# CI's checks of the bench grow with the project: mutants, then coverage
ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS)
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff/$(TOP).design

# The unit benches, proofs, four-state runs and the test evaluator's
# self-test, and the bist run on the RTL and the 2.3 faults, with their
# failing cases, side by side
CI_UNIT_CHECKS = proof-victim-all bench-four-state-all unit-walkturn-all unit-walkturn-mutants-all unit-seqtab-victim-all \
                 dft-selftest-all bench-bist-all

.PHONY: ci-unit-checks $(CI_UNIT_CHECKS)

# The cell models are built once here, because two of the checks read them
# from make runs of their own
ci-unit-checks: $(CELL_MODELS)
	$(MAKE) -j 4 --output-sync=target $(CI_UNIT_CHECKS)

proof-victim-all:
	$(MAKE) proof-victim proof-victim-bad
bench-four-state-all:
	$(MAKE) bench-four-state bench-four-state-2-2
unit-walkturn-all:
	$(MAKE) unit-walkturn unit-walkturn-gaps unit-walkturn-answers unit-walkturn-reset unit-walkturn-bad
unit-walkturn-mutants-all:
	$(MAKE) unit-walkturn-mutants unit-walkturn-mutants-rotation
unit-seqtab-victim-all:
	$(MAKE) unit-seqtab unit-seqtab-victim-2-2
dft-selftest-all:
	$(MAKE) dft-selftest dft-selftest-bad
bench-bist-all:
	$(MAKE) bench-bist-run bench-cases-2-3

ci:
	$(MAKE) ci-bench
	$(MAKE) synth
	$(MAKE) $(CI_FLOW_TARGETS)
	$(MAKE) early
	$(MAKE) equivalence

# $(call signoff_side_by_side,CONFIGS): a whole run of each configuration,
# all of them side by side, each with its log beside its report folder
SIGNOFF_THREADS ?= 7
# Extra options of each whole run, such as --release or --record
SIGNOFF_FLAGS   ?=

define signoff_side_by_side
	@mkdir -p $(BUILD)/signoff
	@status=0; pids=""; \
	for config in $(1); do \
	  name=$$(basename $$config .toml); \
	  echo "signoff run $$config $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS), log $(BUILD)/signoff/$$name.log"; \
	  signoff run $$config $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do tail -1 $(BUILD)/signoff/$$(basename $$config .toml).log; done; \
	exit $$status
endef

# The command's verdict at both grades and the project's own scripts decide
# the result. The rebuilt base layers are compared with the committed digest
# of the release, on which a later metal-only change is drawn.
.PHONY: signoff-levels

signoff-levels:
	$(call signoff_side_by_side,$(CONFIGS))

signoff: synth $(FLOW_FINAL)
	status=0; \
	$(MAKE) metal-digest || status=1; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(EQUIV_DIR) $(BUILD)/signoff

FORCE:
