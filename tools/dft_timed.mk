# ============================================================================
# dft_timed.mk: netlist runs with the layout's delays and timing checks
# ============================================================================

# Violations go to a report and leave outputs known, so a first stage of a
# synchronizer resolves as it is sampled and only the count decides. The
# slow corner takes the SDF's maximum values, the fast corner its minimum
# ones, and the compressed file reaches the simulator through a pipe.
TIMED_DIR           = $(BUILD)/dft/timed
TIMED_SECONDS      ?= 3600
TIMED_SIM           = timeout $(TIMED_SECONDS) $(SIM) sim --threads 2 --build-threads 2 \
                      -neg_tchk -sdf_macro none -sdf_port_wires
TIMED_MTM_slow      = max
TIMED_MTM_fast      = min
TIMED_FIRST_STAGES  = tests/cases/timed_first_stages.txt
TIMED_RUN_DIR       = $(TIMED_DIR)/runs
TIMED_CAPTURE_DIR   = $(TIMED_DIR)/capture

# The zero-delay twin of every run uses the same two threads
timed: SIM_THREADS = 2
timed-%: SIM_THREADS = 2

# $(call timed_commands,RUN,BENCH,FILES,ARGUMENTS,CORNER,LABEL[,MAY_FAIL])
# The timed run, its zero-delay twin, then the verdict of both. With
# MAY_FAIL set the verdict is left to the calling rule.
define timed_commands
	@mkdir -p $(TIMED_RUN_DIR)
	@rm -f $(TIMED_RUN_DIR)/$(1).tchk $(TIMED_RUN_DIR)/$(1).result
	@echo "timed $(1): $(6)"
	@start=$$(date +%s); \
	gzip -dc $(TIMED_DIR)/$(TOP)_$(5).sdf.gz | $(TIMED_SIM) --top $(2) $(3) $(4) -sdf $(TIMED_MTM_$(5)):$(2).dut=/dev/stdin \
	  -tchk_report $(TIMED_RUN_DIR)/$(1).tchk > $(TIMED_RUN_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); start=$$(date +%s); \
	$(NETLIST_SIM) --top $(2) $(3) $(4) > $(TIMED_RUN_DIR)/$(1).zero.log 2>&1; zero_status=$$?; \
	zero_seconds=$$(( $$(date +%s) - start )); \
	python3 tools/dft_timed_check.py --run $(1) --bench $(2) --label "$(6)" \
	  --log $(TIMED_RUN_DIR)/$(1).log --status $$status --seconds $$seconds \
	  --zero-log $(TIMED_RUN_DIR)/$(1).zero.log --zero-status $$zero_status --zero-seconds $$zero_seconds \
	  --report $(TIMED_RUN_DIR)/$(1).tchk --counts $(TIMED_DIR)/$(TOP)_$(5).counts \
	  --first-stages $(TIMED_FIRST_STAGES) --netlist $(NETLIST) --out $(TIMED_RUN_DIR)/$(1).result \
	  $(if $(7),|| true)
endef

TIMED_SLOW = netlist-present $(CELL_MODELS) $(TIMED_DIR)/$(TOP)_slow.sdf.gz
TIMED_BOTH = $(TIMED_SLOW) $(TIMED_DIR)/$(TOP)_fast.sdf.gz

# A run name ends in the core_clk period in ps, and in the corner where it
# is not the slow one (bist-clean-833-fast).
TIMED_PERIOD_833  = 0.833
TIMED_PERIOD_1000 = 1.0
timed_word   = $(word $(1),$(subst -, ,$(2)))
timed_corner = $(or $(filter fast,$(subst -, ,$(1))),slow)

.PHONY: timed timed-bad timed-xcheck-833 timed-first-stage

# ----------------------------------------------------------------------------
# All runs, each run even when another fails
# ----------------------------------------------------------------------------
TIMED_RUNS = shift-slow shift-fast bist-clean-833 bist-clean-1000 bist-stuck-833 bist-stuck-1000 \
             xcheck-833 capture-833 capture-1000 bist-clean-833-fast capture-833-fast

# The patterns are expanded and the capture vectors written once, before
# the runs, which then leave them as they are.
timed:
	@failed=""; $(MAKE) --no-print-directory timed-vectors || failed=" capture-vectors"; \
	for run in $(TIMED_RUNS); do \
	  $(MAKE) --no-print-directory timed-$$run EXPAND_RULE= || failed="$$failed $$run"; \
	done; \
	{ printf "%-20s %-7s %8s %8s %12s %10s %8s\n" run verdict "timed s" "zero s" "first stage" elsewhere clamped; \
	  for run in $(TIMED_RUNS); do \
	    grep -h "^summary" $(TIMED_RUN_DIR)/$$run.result 2>/dev/null \
	      | awk '{printf "%-20s %-7s %8s %8s %12s %10s %8s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8}' \
	      | grep . || printf "%-20s %-7s\n" $$run "no result"; \
	  done; \
	  echo; echo "Left out of the SDF (macros run without delays, default checks give way to conditional ones):"; \
	  grep -E "left out" $(TIMED_DIR)/$(TOP)_slow.counts; } | tee $(TIMED_DIR)/timed.txt; \
	if [ -n "$$failed" ]; then echo "timed runs failed:$$failed"; exit 1; fi; \
	echo "timed: all runs passed"

# ----------------------------------------------------------------------------
# Scan shift through every chain at 10 ns, both corners
# ----------------------------------------------------------------------------
TIMED_CHAINS_F = $(TIMED_DIR)/chains.f

timed-shift-%: $(TIMED_DIR)/$(TOP)_%.sdf.gz netlist-present $(CELL_MODELS)
	python3 scripts/scan_chains.py --chains $(CHAINS) --out $(TIMED_CHAINS_F)
	$(call timed_commands,shift-$*,scan_shift_tb,$(NETLIST_FILES) tests/scan_shift_tb.sv,-f $(TIMED_CHAINS_F) +seed=1,$*,scan shift at 10 ns at the $* corner)

# ----------------------------------------------------------------------------
# Capture procedure, both grades
# ----------------------------------------------------------------------------
# The vectors are written by tests/dft/timed.mk. The faster grade also runs
# at the fast corner, for hold on the paths that the patterns capture
# (capture-833-fast).
timed-capture-%: $(TIMED_BOTH) $(TIMED_CAPTURE_DIR)/grade_%.vec
	@grep -E "^pattern " $(EXPANDED) | awk '{print $$3, $$4}' | sort | uniq -c | \
	  awk '{printf "%s %s %s patterns in the expanded file\n", $$1, $$2, $$3}'
	$(call timed_commands,capture-$*,pattern_tb,$(NETLIST_FILES) tests/dft/pattern_tb.sv,+vectors=$(TIMED_CAPTURE_DIR)/grade_$*.vec,$(call timed_corner,$*),capture patterns $(TIMED_SELECT) at core_clk $(call timed_word,1,$*) ps at the $(call timed_corner,$*) corner)

# ----------------------------------------------------------------------------
# Memory BIST through the TAP, both grades
# ----------------------------------------------------------------------------
# Clean memories, and the stuck bit in residency bank 6 that make bist-sim
# uses (bist-clean-833, bist-stuck-1000). Clean memories also run at the
# fast corner, for hold on the functional paths.
TIMED_BIST_clean =
TIMED_BIST_stuck = $(BIST_CASE_bank)

timed-bist-%: $(TIMED_BOTH)
	$(call timed_commands,bist-$*,bist_gate_tb,$(NETLIST_FILES) tests/bist_gate_tb.sv,$(TIMED_BIST_$(call timed_word,1,$*)) $(IDCODE_ARG) +core_period_ns=$(TIMED_PERIOD_$(call timed_word,2,$*)),$(call timed_corner,$*),BIST $(call timed_word,1,$*) at core_clk $(call timed_word,2,$*) ps at the $(call timed_corner,$*) corner)

# ----------------------------------------------------------------------------
# One-bit outputs known after reset, slow corner, 1.2 GHz grade
# ----------------------------------------------------------------------------
timed-xcheck-833: $(TIMED_SLOW)
	$(call timed_commands,xcheck-833,xcheck_tb,$(NETLIST_FILES) tests/xcheck_tb.sv,+allowed_cycles=$(XCHECK_CYCLES) +core_period_ns=0.833,slow,four-state check after reset at core_clk 833 ps at the slow corner)

# ----------------------------------------------------------------------------
# A violation on a first stage, counted and not failed
# ----------------------------------------------------------------------------
# core_rst_n is released 32.561 ns into the four-state check, so that it
# reaches the core reset synchronizer's first stage 20 ps before the clock,
# inside the setup limit of the slow corner. The run must pass with that
# violation counted.
TIMED_FIRST_STAGE_RELEASE = 32.561

timed-first-stage: $(TIMED_SLOW)
	$(call timed_commands,first-stage,xcheck_tb,$(NETLIST_FILES) tests/xcheck_tb.sv,+allowed_cycles=$(XCHECK_CYCLES) +core_period_ns=0.833 +core_reset_ns=$(TIMED_FIRST_STAGE_RELEASE),slow,core_rst_n released into its first stage's setup limit at the slow corner)
	@grep -F "first stage u_core_reset.stage[0]$$_DFF_P_" $(TIMED_RUN_DIR)/first-stage.result | grep -qE "setup +[1-9]" || \
	  { echo "timed-first-stage: no setup violation counted on the core reset's first stage"; exit 1; }
	@echo "timed-first-stage: the violation on the first stage is counted and the run passes, as it must"

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# BIST with core_clk at 0.5 ns, far below either grade, must fail by
# timing-check violations outside the first stages. So must the shift with
# the scan input of one flop made late, since the default checks are left
# out of the SDF and the conditional ones must still time the scan path.
# The four-state check with one SDF cell named after no instance must fail
# by its annotation.
TIMED_MTM_late    = max
TIMED_MTM_renamed = max

timed-bad: $(TIMED_SLOW) $(TIMED_DIR)/$(TOP)_late.sdf.gz $(TIMED_DIR)/$(TOP)_renamed.sdf.gz
	$(call timed_commands,bad-bist-500,bist_gate_tb,$(NETLIST_FILES) tests/bist_gate_tb.sv,$(IDCODE_ARG) +core_period_ns=0.5,slow,BIST clean at core_clk 500 ps at the slow corner,may fail)
	@grep -q "^FAIL  timing-check violations outside the first stages" $(TIMED_RUN_DIR)/bad-bist-500.result || \
	  { echo "timed-bad: the run at 0.5 ns did not fail by timing-check violations"; exit 1; }
	@echo "timed-bad: the run at 0.5 ns fails by timing-check violations outside the first stages, as it must"
	python3 scripts/scan_chains.py --chains $(CHAINS) --out $(TIMED_CHAINS_F)
	$(call timed_commands,bad-late-scan-input,scan_shift_tb,$(NETLIST_FILES) tests/scan_shift_tb.sv,-f $(TIMED_CHAINS_F) +seed=1,late,scan shift with the scan input of one flop $(TIMED_LATE_PS) ps late,may fail)
	@grep -F 'elsewhere   $(subst /SI,,$(TIMED_LATE_PIN))' $(TIMED_RUN_DIR)/bad-late-scan-input.result | grep -q setup || \
	  { echo "timed-bad: the late scan input gave no setup violation on its flop"; exit 1; }
	@echo "timed-bad: the late scan input fails by a setup violation on its flop, as it must"
	$(call timed_commands,bad-renamed,xcheck_tb,$(NETLIST_FILES) tests/xcheck_tb.sv,+allowed_cycles=$(XCHECK_CYCLES) +core_period_ns=0.833,renamed,four-state check with one SDF cell renamed,may fail)
	@grep -q "^FAIL  annotation incomplete" $(TIMED_RUN_DIR)/bad-renamed.result || \
	  { echo "timed-bad: the run with a renamed SDF cell did not fail by its annotation"; exit 1; }
	@echo "timed-bad: the run with a renamed SDF cell fails by its annotation, as it must"
