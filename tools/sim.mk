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
