# ============================================================================
# dft.mk: test model, scan patterns, expected responses and fault grade
# ============================================================================

DFT_DIR        = $(BUILD)/dft
DFT_THREADS   ?= 4
DFT_NETLIST    = $(BUILD)/finish/dholak_kvc.v
DFT_CHAINS     = $(BUILD)/place/chains.txt
DFT_EVALUATOR  = $(DFT_DIR)/model/evaluator
DFT_FLAT       = $(DFT_DIR)/model/model.flat
DFT_FAULTS     = $(DFT_DIR)/model/faults.txt
DFT_PATTERNS   = dft/patterns.pat
DFT_EXPANDED   = $(DFT_DIR)/patterns/expanded.txt
DFT_CXXFLAGS   = -O2 -std=c++17 -pthread -Wall -Wextra

.PHONY: dft-model patterns patterns-topoff-bad patterns-expand patterns-expand-bad fault-grade fault-grade-bad-capture fault-grade-bad-tie \
  dft-selftest dft-selftest-bad

# ----------------------------------------------------------------------------
# Model, fault list and evaluator
# ----------------------------------------------------------------------------
$(DFT_EVALUATOR): dft/evaluator.cpp
	@mkdir -p $(dir $@)
	g++ $(DFT_CXXFLAGS) -o $@ $<

# The netlist and chains are read, never named as prerequisites, so that
# no rule of the layout flow can run from here. The model's own cache
# follows their dates.
dft-model: $(DFT_EVALUATOR)
	@test -f $(DFT_NETLIST) -a -f $(DFT_CHAINS) || { echo "dft: $(DFT_NETLIST) or $(DFT_CHAINS) is missing"; exit 1; }
	@mkdir -p $(DFT_DIR)/model
	python3 dft/model.py --flat $(DFT_FLAT) --summary $(DFT_DIR)/model/summary.txt
	python3 dft/faults.py --out $(DFT_FAULTS)

# ----------------------------------------------------------------------------
# Pattern generation (outside CI and sign-off; rewrites the committed file)
# ----------------------------------------------------------------------------
# DFT_GENERATE_OPTIONS can add --no-topoff, --rounds N or --target-count N.
patterns: dft-model
	python3 dft/generate.py --evaluator $(DFT_EVALUATOR) --flat $(DFT_FLAT) --faults $(DFT_FAULTS) \
	  --seeds dft/seeds.txt --work $(DFT_DIR)/patterns --threads $(DFT_THREADS) --out $(DFT_PATTERNS) \
	  $(DFT_GENERATE_OPTIONS)

# Passes only when the generator stops on a top-off round that fails, here
# one whose solver module cannot be imported, and writes no pattern set.
patterns-topoff-bad: dft-model
	@rm -rf $(DFT_DIR)/patterns_topoff_bad && mkdir -p $(DFT_DIR)/patterns_topoff_bad
	@echo "import solver_module_that_is_not_installed" > $(DFT_DIR)/patterns_topoff_bad/failing.py
	@if python3 dft/generate.py --evaluator $(DFT_EVALUATOR) --flat $(DFT_FLAT) --faults $(DFT_FAULTS) \
	  --seeds dft/seeds.txt --work $(DFT_DIR)/patterns_topoff_bad --threads $(DFT_THREADS) \
	  --topoff $(DFT_DIR)/patterns_topoff_bad/failing.py --out $(DFT_DIR)/patterns_topoff_bad/set.pat \
	  > $(DFT_DIR)/patterns_topoff_bad/generate.log 2>&1; then \
	  echo "patterns-topoff-bad: the generator passed a failed top-off round"; exit 1; fi
	@test ! -f $(DFT_DIR)/patterns_topoff_bad/set.pat || { echo "patterns-topoff-bad: a set was written"; exit 1; }
	@grep "top-off round 0 failed" $(DFT_DIR)/patterns_topoff_bad/generate.log && \
	  echo "patterns-topoff-bad: stopped as it must"

# ----------------------------------------------------------------------------
# Expected responses of the committed patterns
# ----------------------------------------------------------------------------
# Passes only when the expansion refuses a chain file with two flops of
# chain 0 swapped, as a rebuild that moved a chain would give.
patterns-expand-bad: $(DFT_EVALUATOR)
	@mkdir -p $(DFT_DIR)/patterns_bad
	awk '/^flop/ && ++n == 1 {held = $$0; next} {print} /^flop/ && n == 2 {print held}' $(DFT_CHAINS) \
	  > $(DFT_DIR)/patterns_bad/chains.txt
	@if python3 dft/expand.py --patterns $(DFT_PATTERNS) --evaluator $(DFT_EVALUATOR) \
	  --flat $(DFT_DIR)/patterns_bad/model.flat --chains $(DFT_DIR)/patterns_bad/chains.txt \
	  --out $(DFT_DIR)/patterns_bad/expanded.txt > $(DFT_DIR)/patterns_bad/expand.log 2>&1; then \
	  echo "patterns-expand-bad: a moved chain was accepted"; exit 1; fi
	@grep "chain order differs" $(DFT_DIR)/patterns_bad/expand.log && \
	  echo "patterns-expand-bad: refused as it must"

patterns-expand: $(DFT_EVALUATOR)
	@test -f $(DFT_NETLIST) -a -f $(DFT_CHAINS) || { echo "dft: $(DFT_NETLIST) or $(DFT_CHAINS) is missing"; exit 1; }
	python3 dft/expand.py --patterns $(DFT_PATTERNS) --evaluator $(DFT_EVALUATOR) --flat $(DFT_FLAT) \
	  --threads $(DFT_THREADS) --out $(DFT_EXPANDED)

# ----------------------------------------------------------------------------
# Fault grade on a fresh sample (outside CI and sign-off)
# ----------------------------------------------------------------------------
DFT_GRADE = python3 dft/grade.py --evaluator $(DFT_EVALUATOR) --flat $(DFT_FLAT) --faults $(DFT_FAULTS) \
  --patterns $(DFT_PATTERNS) --seeds dft/seeds.txt --threads $(DFT_THREADS)

# The proofs of the sample's undetected faults run inside the grade.
fault-grade: dft-model
	$(DFT_GRADE) --work $(DFT_DIR)/grade --run-proofs

# Each passes only when the grade's own check fails for the stated reason:
# a known detectable fault undetected with capture left out, and a fault
# on a tied net detected once the tie cell's function is changed.
fault-grade-bad-capture: dft-model
	$(DFT_GRADE) --work $(DFT_DIR)/grade_bad_capture --bad capture

fault-grade-bad-tie: dft-model
	$(DFT_GRADE) --work $(DFT_DIR)/grade_bad_tie --bad tie

# ----------------------------------------------------------------------------
# Self-test on a small hand-written netlist (seconds)
# ----------------------------------------------------------------------------
dft-selftest: $(DFT_EVALUATOR)
	python3 dft/grade.py --selftest --evaluator $(DFT_EVALUATOR) --work $(DFT_DIR)/selftest

# Passes only when the self-test fails on a copy whose NAND2 became an AND.
dft-selftest-bad: $(DFT_EVALUATOR)
	python3 dft/grade.py --selftest-bad --evaluator $(DFT_EVALUATOR) --work $(DFT_DIR)/selftest_bad
