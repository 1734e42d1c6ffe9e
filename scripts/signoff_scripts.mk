# ============================================================================
# signoff_scripts.mk: the project's own checks beside sign-off
# ============================================================================

include tools/sim.mk

# The final netlist when the layout has been finished, else the placed one
NETLIST      ?= $(firstword $(wildcard $(BUILD)/finish/$(TOP).v) $(BUILD)/place/$(TOP).v)
NETLIST_DIR   = $(patsubst %/,%,$(dir $(NETLIST)))
CHAINS       ?= $(BUILD)/place/chains.txt
CELL_MODELS   = $(BUILD)/netsim/cells.v
NETSIM_DIR    = $(BUILD)/netsim/$(subst /,_,$(patsubst $(BUILD)/%,%,$(NETLIST_DIR)))
MACRO_MODELS  = models/kvc_stuck_bit.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
NETLIST_FILES = $(CELL_MODELS) $(NETLIST) $(MACRO_MODELS)

.PHONY: signoff-scripts signoff-scripts-bad scan-sim xcheck-sim bist-sim targets \
        scan-sim-bad xcheck-sim-bad bist-sim-bad targets-bad netlist-present

# The checks read the netlist as it stands and never rebuild it
netlist-present:
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "no chain definitions at $(CHAINS)"; exit 1; }
	@echo "netlist $(NETLIST), chains $(CHAINS)"

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $@

# ----------------------------------------------------------------------------
# All five, each run even when another fails
# ----------------------------------------------------------------------------
SIGNOFF_SCRIPTS     = scan-sim xcheck-sim bist-sim targets pattern-sim
SIGNOFF_SCRIPTS_BAD = scan-sim-bad xcheck-sim-bad bist-sim-bad targets-bad pattern-sim-bad

signoff-scripts signoff-scripts-bad:
	@failed=""; \
	for target in $(if $(filter %-bad,$@),$(SIGNOFF_SCRIPTS_BAD),$(SIGNOFF_SCRIPTS)); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target NETLIST=$(NETLIST) CHAINS=$(CHAINS) \
	    IDCODE_ARG="$(IDCODE_ARG)" || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@: all passed on $(NETLIST)"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-sim: netlist-present $(CELL_MODELS)
	python3 scripts/scan_chains.py --chains $(CHAINS) --out $(NETSIM_DIR)/scan/chains.f
	$(call netlist_sim,scan_shift_tb,$(NETLIST_FILES) tests/scan_shift_tb.sv,-f $(NETSIM_DIR)/scan/chains.f +seed=1,$(NETSIM_DIR)/scan/scan.log)

# Chain 3 defined one flop short of the netlist's
scan-sim-bad: netlist-present $(CELL_MODELS)
	python3 scripts/scan_chains.py --chains $(CHAINS) --edit tests/cases/scan_chain_short.edit \
	  --out $(NETSIM_DIR)/scan/bad.f > /dev/null
	$(call netlist_sim_fails,scan_shift_tb,$(NETLIST_FILES) tests/scan_shift_tb.sv,-f $(NETSIM_DIR)/scan/bad.f +seed=1,$(NETSIM_DIR)/scan/bad.log)

# ----------------------------------------------------------------------------
# One-bit outputs known after the resets
# ----------------------------------------------------------------------------
XCHECK_CYCLES = 0

# The outputs are judged with the core clock of the faster grade, as BIST is
xcheck-sim: netlist-present $(CELL_MODELS)
	$(call netlist_sim,xcheck_tb,$(NETLIST_FILES) tests/xcheck_tb.sv,+allowed_cycles=$(XCHECK_CYCLES) +core_period_ns=0.833,$(NETSIM_DIR)/xcheck/xcheck.log)

# The core reset left out, so the core domain stays unknown
xcheck-sim-bad: netlist-present $(CELL_MODELS)
	$(call netlist_sim_fails,xcheck_tb,$(NETLIST_FILES) tests/xcheck_tb.sv,+allowed_cycles=$(XCHECK_CYCLES) +core_period_ns=0.833 +core_reset_ns=0,$(NETSIM_DIR)/xcheck/bad.log)

# ----------------------------------------------------------------------------
# Memory BIST through the TAP
# ----------------------------------------------------------------------------
# Clean memories, then a stuck bit in one macro of each type
BIST_CASES       = clean bank seqmem fifo
BIST_CASE_clean  =
BIST_CASE_bank   = '+stuck_macro=g_bank[6].' +stuck_addr=255 +stuck_bit=63 +stuck_value=0
BIST_CASE_seqmem = '+stuck_macro=g_seqmem[1].' +stuck_addr=64 +stuck_bit=0 +stuck_value=1
BIST_CASE_fifo   = '+stuck_macro=u_fifo_ram' +stuck_addr=127 +stuck_bit=31 +stuck_value=0

# The IDCODE that the netlist's release carries, when not the bench's own
IDCODE_ARG ?=

# BIST runs at the core clock of the faster grade
BIST_CLOCK = +core_period_ns=0.833

bist-sim: $(addprefix bist-case-,$(BIST_CASES))

bist-case-%: netlist-present $(CELL_MODELS)
	$(call netlist_sim,bist_gate_tb,$(NETLIST_FILES) tests/bist_gate_tb.sv,$(BIST_CASE_$*) $(IDCODE_ARG) $(BIST_CLOCK),$(NETSIM_DIR)/bist/$*.log)

# A stuck bit while the bench expects clean memories, then clean memories
# with a wrong IDCODE (that of release 2.0), BYPASS delay or set of enable
# states expected. Each case must fail, and only by the check it names.
BIST_BAD_CASES        = stuck idcode bypass tdo_en
BIST_BAD_stuck        = $(BIST_CASE_bank) +expect=clean
BIST_BAD_idcode       = +expect_idcode=2D4C7001
BIST_BAD_bypass       = +expect_bypass_delay=2
BIST_BAD_tdo_en       = +expect_tdo_en=shift-dr
BIST_BAD_CHECK_stuck  = clean memories pass
BIST_BAD_CHECK_idcode = IDCODE
BIST_BAD_CHECK_bypass = BYPASS with IR
BIST_BAD_CHECK_tdo_en = tap_tdo_en high

bist-sim-bad: $(addprefix bist-bad-,$(BIST_BAD_CASES))

bist-bad-%: netlist-present $(CELL_MODELS)
	$(call netlist_sim_fails,bist_gate_tb,$(NETLIST_FILES) tests/bist_gate_tb.sv,$(BIST_BAD_$*) $(IDCODE_ARG) $(BIST_CLOCK),$(NETSIM_DIR)/bist/bad_$*.log)
	@grep -q "^FAIL  $(BIST_BAD_CHECK_$*)" $(NETSIM_DIR)/bist/bad_$*.log || \
	  { echo "bist_gate_tb: no FAIL line of '$(BIST_BAD_CHECK_$*)'"; exit 1; }
	@if grep "^FAIL" $(NETSIM_DIR)/bist/bad_$*.log | grep -v "^FAIL  $(BIST_BAD_CHECK_$*)"; then \
	  echo "bist_gate_tb: checks other than '$(BIST_BAD_CHECK_$*)' failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
CHECK_TARGETS = python3 scripts/check_targets.py --netlist $(NETLIST) --def $(NETLIST_DIR)/$(TOP).def \
  --spef $(NETLIST_DIR)/$(TOP).spef --floorplan-def $(BUILD)/floorplan/$(TOP).def --chains $(CHAINS) \
  --settings flow/settings.tcl

# Each grade against its own configuration, constraints and workload power.
# The SRAM power floor is 2.5 mW at 1.0 GHz, scaled with the clock.
GRADE_CONFIG_1000 = signoff/$(TOP).toml
GRADE_CONFIG_1200 = signoff/$(TOP)_1200.toml
GRADE_SDC_1000    = constraints/func.sdc
GRADE_SDC_1200    = constraints/func_1200.sdc
GRADE_SRAM_1000   = 2.5
GRADE_SRAM_1200   = 3.0
GRADE_POWER_1000  = $(BUILD)/signoff/$(TOP)/power/instances.tsv
GRADE_POWER_1200  = $(BUILD)/signoff/$(TOP)_1200/power/instances.tsv

targets: targets-1200 targets-1000

targets-%: netlist-present
	$(CHECK_TARGETS) --config $(GRADE_CONFIG_$*) --sdc $(GRADE_SDC_$*) --sram-mw $(GRADE_SRAM_$*) \
	  --power $(GRADE_POWER_$*) --work $(NETSIM_DIR)/targets_$*

# Chains of uneven length, an SRAM under the 1.2 GHz floor and two like bumps side
# by side; each of the three items must fail.
targets-bad: netlist-present
	@mkdir -p $(NETSIM_DIR)
	@$(CHECK_TARGETS) --config $(GRADE_CONFIG_1200) --sdc $(GRADE_SDC_1200) --sram-mw $(GRADE_SRAM_1200) \
	  --power tests/cases/sram_power_low.tsv --bumps tests/cases/bumps_same_net.toml \
	  --edit tests/cases/floorplan_chain_lengths.edit --work $(NETSIM_DIR)/targets_bad \
	  > $(NETSIM_DIR)/targets_bad.log 2>&1; status=$$?; \
	grep -E "^FAIL" $(NETSIM_DIR)/targets_bad.log; \
	test $$status -ne 0 || { echo "check_targets.py passed the bad cases"; exit 1; }; \
	for item in "chain lengths" "every SRAM" "supply bumps"; do \
	  grep -q "^FAIL  .*$$item" $(NETSIM_DIR)/targets_bad.log || { echo "check_targets.py passed: $$item"; exit 1; }; \
	done; \
	echo "check_targets.py failed each bad case as it must"
