# ============================================================================
# atpg.mk: frame-model checks and untestability proofs
# ============================================================================

ATPG_DIR     = $(BUILD)/dft/atpg
ATPG_THREADS ?= 4
ATPG_FAULTS  ?= $(BUILD)/dft/grade/sample.undetected

.PHONY: atpg-netlist atpg-cnf-check atpg-cnf-check-bad atpg-frames-check atpg-frames-check-bad atpg-proofs

# The netlist and chains are read, never built from here
atpg-netlist:
	@test -f $(BUILD)/finish/$(TOP).v -a -f $(BUILD)/place/chains.txt || \
	  { echo "atpg: $(BUILD)/finish/$(TOP).v or $(BUILD)/place/chains.txt is missing"; exit 1; }
	@mkdir -p $(ATPG_DIR)

# ----------------------------------------------------------------------------
# Clauses of every cell function of the kit, two- and three-valued
# ----------------------------------------------------------------------------
atpg-cnf-check:
	python3 dft/cnf.py

# One function's clauses inverted must be found, and only that one
atpg-cnf-check-bad:
	@mkdir -p $(ATPG_DIR); python3 dft/cnf.py --bad > $(ATPG_DIR)/cnf_check_bad.log 2>&1; status=$$?; \
	  cat $(ATPG_DIR)/cnf_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "atpg-cnf-check passed inverted clauses"; exit 1; fi; \
	  grep -q "^FAIL " $(ATPG_DIR)/cnf_check_bad.log && grep -q " 1 failed " $(ATPG_DIR)/cnf_check_bad.log || \
	    { echo "atpg-cnf-check failed for another reason (exit $$status)"; exit 1; }; \
	  echo "atpg-cnf-check failed the bad case as it must"

# ----------------------------------------------------------------------------
# Directed faults of each frame model
# ----------------------------------------------------------------------------
atpg-frames-check: atpg-netlist
	python3 dft/proofs.py --frames-check --threads $(ATPG_THREADS) > $(ATPG_DIR)/frames_check.log 2>&1; \
	  status=$$?; cat $(ATPG_DIR)/frames_check.log; exit $$status

# The one-frame model taken for the launch-off-capture procedure must let
# the input buffer of sched_data[5] through as testable.
atpg-frames-check-bad: atpg-netlist
	@python3 dft/proofs.py --frames-check --one-frame-procedure --threads $(ATPG_THREADS) \
	  > $(ATPG_DIR)/frames_check_bad.log 2>&1; status=$$?; cat $(ATPG_DIR)/frames_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "atpg-frames-check passed the one-frame procedure"; exit 1; fi; \
	  grep -q "^FAIL hold20367/A str: expected blocked, got testable by one-frame" $(ATPG_DIR)/frames_check_bad.log || \
	    { echo "atpg-frames-check failed for another reason (exit $$status)"; exit 1; }; \
	  echo "atpg-frames-check failed the bad case as it must"

# ----------------------------------------------------------------------------
# Proofs of the grading sample (outside CI and sign-off)
# ----------------------------------------------------------------------------
# Proofs do not depend on the patterns, so ATPG_FAULTS may be the whole
# sample (build/dft/grade/sample.txt) or only its undetected faults.
atpg-proofs: atpg-netlist
	@test -f $(ATPG_FAULTS) || { echo "atpg: no fault list $(ATPG_FAULTS) (run make fault-grade)"; exit 1; }
	python3 dft/proofs.py --faults $(ATPG_FAULTS) --out $(ATPG_DIR)/proofs.txt --threads $(ATPG_THREADS) \
	  > $(ATPG_DIR)/proofs.log 2>&1; status=$$?; cat $(ATPG_DIR)/proofs.log; exit $$status
