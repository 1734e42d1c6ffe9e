# ============================================================================
# dft_patterns.mk: scan patterns simulated on the netlist
# ============================================================================

# Every bit is shifted through the chains at the 10 ns shift clock, in zero
# delay, with the cell and macro models of the other netlist benches.
PATTERN_BENCH = tests/dft/pattern_tb.sv

.PHONY: stil-readback stil-readback-bad pattern-sim pattern-sim-bad

# A second simulator thread gains nothing on this bench (71 s for 500
# patterns with one thread or two), so two runs go side by side instead.
stil-readback-% pattern-sim-part-%: SIM_THREADS = 1
stil-readback-% pattern-sim-part-%: SIM_SECONDS = 7200
stil-readback-bad pattern-sim-bad: SIM_THREADS = 2

# ----------------------------------------------------------------------------
# Read-back of the STIL view at both grades
# ----------------------------------------------------------------------------
stil-readback:
	@$(MAKE) --no-print-directory -j2 stil-readback-1200 stil-readback-1000

stil-readback-%: netlist-present $(CELL_MODELS) stil-vectors
	$(call netlist_sim,pattern_tb,$(NETLIST_FILES) $(PATTERN_BENCH),+vectors=$(STIL_DIR)/readback/grade_$*.vec,$(STIL_DIR)/readback/grade_$*.log)

# The view with one unload bit flipped must fail at exactly that bit
stil-readback-bad: netlist-present $(CELL_MODELS) stil-vectors-bad
	$(call netlist_sim_fails,pattern_tb,$(NETLIST_FILES) $(PATTERN_BENCH),+vectors=$(STIL_DIR)/bad/flipped.vec,$(STIL_DIR)/bad/flipped_sim.log)
	@expected=$$(sed -n 's/.*unload chain \([0-9]*\) cycle \([0-9]*\): \([01]\) written as \([01]\).*/shift cycle \2: scan_out[\1] expected \4, seen \3/p' \
	  $(STIL_DIR)/bad/flipped.log); \
	test -n "$$expected" || { echo "stil.py named no flipped bit"; exit 1; }; \
	grep -qF "$$expected" $(STIL_DIR)/bad/flipped_sim.log && grep -q "^FAIL  1 of " $(STIL_DIR)/bad/flipped_sim.log || \
	  { echo "pattern_tb did not fail at the flipped bit alone ($$expected)"; exit 1; }; \
	echo "pattern_tb failed at the flipped bit alone: $$expected"

# ----------------------------------------------------------------------------
# Committed patterns on the rebuilt netlist
# ----------------------------------------------------------------------------
# Every pattern, in parts that each start with the flush
pattern-sim:
	@$(MAKE) --no-print-directory -j2 $(addprefix pattern-sim-part-,$(shell seq $(PATTERN_PARTS)))

pattern-sim-part-%: netlist-present $(CELL_MODELS) pattern-vectors
	$(call netlist_sim,pattern_tb,$(NETLIST_FILES) $(PATTERN_BENCH),+vectors=$(STIL_DIR)/signoff/part_$*.vec,$(STIL_DIR)/signoff/part_$*.log)

# The chain file with two flops swapped is refused, and the netlist with
# them swapped must show mismatches
pattern-sim-bad: netlist-present $(CELL_MODELS) pattern-chains-bad pattern-vectors-bad pattern-netlist-bad
	$(call netlist_sim_fails,pattern_tb,$(CELL_MODELS) $(SWAP_NETLIST) $(MACRO_MODELS) $(PATTERN_BENCH),+vectors=$(STIL_DIR)/swap/patterns.vec,$(STIL_DIR)/swap/pattern_sim.log)
	@grep -q "^FAIL  [1-9][0-9]* of [0-9]* compared bits differ" $(STIL_DIR)/swap/pattern_sim.log || \
	  { echo "pattern_tb failed on the swapped chain without a mismatch"; exit 1; }
