# ============================================================================
# sim.mk: simulator commands for the netlist benches
# ============================================================================

# The simulator runs a netlist in four states, every register starting
# unknown, with the kit's cell models and their specify blocks left out.
SIM_THREADS ?= 4
SIM_SECONDS ?= 600
NETLIST_SIM  = timeout $(SIM_SECONDS) $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call netlist_sim,TOP,FILES,ARGUMENTS,LOG)
# Passes when the run ends with exit code 0 and the bench's own PASS line.
define netlist_sim
	@mkdir -p $(dir $(4))
	@echo "$(1) $(3)"
	@start=$$(date +%s); $(NETLIST_SIM) --top $(1) $(2) $(3) > $(4) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR)" $(4); echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(4)"; \
	  test $$status -eq 0 && grep -q "^$(1): PASS" $(4)
endef

# $(call netlist_sim_fails,TOP,FILES,ARGUMENTS,LOG)
# Passes only when the bench fails by its own verdict: a non-zero exit
# code with a FAIL line, not a build error or a crash.
define netlist_sim_fails
	@mkdir -p $(dir $(4))
	@echo "$(1) $(3)"
	@$(NETLIST_SIM) --top $(1) $(2) $(3) > $(4) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1) passed a bad case, log $(4)"; exit 1; fi; \
	  grep -E "^FAIL" $(4) || { echo "$(1) stopped without a verdict (exit $$status), log $(4)"; exit 1; }; \
	  echo "$(1) failed the bad case as it must (exit $$status)"
endef

# ----------------------------------------------------------------------------
# Top-level bench in four states
# ----------------------------------------------------------------------------
# The runs in which the victim of a fill was unknown before release 2.3,
# on the RTL and on a copy with the sequence table of release 2.2. A run
# passes when the simulator exits 0 with BENCH PASS; the 2.2 target passes
# only when every run fails by a victim assertion.
# The cell models are named by path, because this file is read before the
# rule that makes them.
FOUR_STATE_RUNS = workload reorder workload_access random
FOUR_STATE_DIR  = $(BUILD)/four_state
FOUR_STATE_2_2  = $(FOUR_STATE_DIR)/src_2_2

# $(call four_state_files,SOURCE_FOLDER): the design and bench files in order
four_state_files = -v $(CELL_MODELS) $(MACRO_MODELS) \
  $(shell python3 -c 'import json; d = json.load(open("design_1200.json")); print(" ".join(d["files"] + d["bench"]["files"]))' \
    | tr ' ' '\n' | sed 's#^\(rtl\|tb\)/#$(1)/\1/#' | tr '\n' ' ')

# $(call four_state_run,SOURCE_FOLDER,RUN,LOG)
four_state_run = timeout $(SIM_SECONDS) $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps --top kvc_tb $(call four_state_files,$(1)) +test=$(2) +seed=1 +period_ns=0.833 > $(3) 2>&1

.PHONY: bench-four-state bench-four-state-2-2

bench-four-state: $(BUILD)/netsim/cells.v
	@mkdir -p $(FOUR_STATE_DIR)/2_3
	@failed=""; for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_DIR)/2_3/$$run.log; \
	  $(call four_state_run,.,$$run,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "$$run: four-state PASS"; \
	  else echo "$$run: four-state FAIL (exit $$status), log $$log"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

bench-four-state-2-2: $(BUILD)/netsim/cells.v
	@rm -rf $(FOUR_STATE_2_2) && mkdir -p $(FOUR_STATE_2_2) $(FOUR_STATE_DIR)/2_2
	@cp -r rtl tb $(FOUR_STATE_2_2)/
	@patch -s -d $(FOUR_STATE_2_2) -p1 < tests/cases/seqtab_release_2_2.patch
	@passed=""; for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_DIR)/2_2/$$run.log; \
	  $(call four_state_run,$(FOUR_STATE_2_2),$$run,$$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "a_victim_known\|a_victim_exists" $$log; then \
	    echo "$$run: a victim assertion fails on the 2.2 sequence table, as it must"; \
	  else echo "$$run: no victim assertion failed on the 2.2 sequence table (exit $$status), log $$log"; passed="$$passed $$run"; fi; \
	done; test -z "$$passed"
