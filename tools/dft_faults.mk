# ============================================================================
# dft_faults.mk: fault simulation in the simulator, flush and BIST credit
# ============================================================================

# Four single-thread runs side by side, each with two build threads. With
# one build thread the same bench took ten times as long and 10 GB, so the
# build threads stay at two. The comparison's runs grow to about 8 GB each,
# so it keeps to two.
FAULT_RUNS      ?= 4
COMPARE_RUNS    ?= 2
FAULT_SECONDS   ?= 14400
FAULT_SIM        = timeout $(FAULT_SECONDS) $(SIM) sim -nospecify --threads 1 --build-threads 2
FAULT_BENCH      = python3 dft/fault_bench.py
FAULT_DESIGN     = --netlist $(NETLIST) --cells $(CELL_MODELS) --chains $(CHAINS)
FAULT_DIR        = $(BUILD)/dft/simfault
CREDIT_DIR       = $(BUILD)/dft/credit
FAULT_EVALUATOR  = $(BUILD)/dft/model/evaluator
FAULT_LIST       = $(BUILD)/dft/model/faults.txt
FAULT_EXPANDED   = $(BUILD)/dft/patterns/expanded.txt
FAULT_SAMPLE     = $(BUILD)/dft/grade/sample.txt
FAULT_UNDETECTED = $(BUILD)/dft/grade/sample.undetected

.PHONY: fault-compare fault-compare-bad fault-credit fault-flush-credit fault-bist-credit

# $(call fault_slices,TOP,FILES,ARGUMENTS,PREFIX)
# Runs FAULT_RUNS slices of one bench side by side. Each slice writes
# PREFIX_K.txt and PREFIX_K.log and must end with the bench's PASS line.
define fault_slices
	@start=$$(date +%s); pids=""; \
	for k in $$(seq 0 $$(( $(FAULT_RUNS) - 1 ))); do \
	  /usr/bin/time -f "slice $$k: %e s, %M kB" $(FAULT_SIM) --top $(1) $(NETLIST_FILES) $(2) $(3) \
	    +out=$(4)_$$k.txt +slice=$$k +slices=$(FAULT_RUNS) > $(4)_$$k.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for k in $$(seq 0 $$(( $(FAULT_RUNS) - 1 ))); do \
	  grep -E "^$(1): |^slice " $(4)_$$k.log; \
	  grep -q "^$(1): PASS" $(4)_$$k.log || { echo "$(1): slice $$k ended without PASS, log $(4)_$$k.log"; status=1; }; \
	done; \
	echo "$(1): $(FAULT_RUNS) slices, exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

# $(call fault_lanes,TOP,FILES,ARGUMENTS,PREFIX,RUNS)
# As fault_slices with RUNS slices, but each slice is a lane of runs that
# stop after FAULT_BUDGET patterns and go on from the fault the run names,
# because the simulator's memory grows with every load (about 15 MB a
# pattern).
FAULT_BUDGET ?= 300

define fault_lanes
	@start=$$(date +%s); pids=""; \
	for k in $$(seq 0 $$(( $(5) - 1 ))); do \
	  ( first=$$k; run=0; \
	    while [ $$first -ge 0 ]; do \
	      /usr/bin/time -f "lane $$k run $$run: %e s, %M kB" $(FAULT_SIM) --top $(1) $(NETLIST_FILES) $(2) $(3) \
	        +out=$(4)_$${k}_$$run.txt +slice=$$k +slices=$(5) +first=$$first +budget=$(FAULT_BUDGET) \
	        > $(4)_$${k}_$$run.log 2>&1 || exit 1; \
	      grep -q "^$(1): PASS" $(4)_$${k}_$$run.log || exit 1; \
	      first=$$(sed -n 's/^$(1): next //p' $(4)_$${k}_$$run.log); \
	      test -n "$$first" || exit 1; run=$$(( run + 1 )); \
	    done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^lane " $(4)_*.log; \
	echo "$(1): $(5) lanes, exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "$(1): a run failed, logs $(4)_*.log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulator against the evaluator
# ----------------------------------------------------------------------------
# 64 pseudo-random loads of every kind and domain from their own seed,
# 90 stuck-at and 90 transition faults drawn from the counted faults
# with the same seed, and 21 directed faults. Every fault runs on every
# pattern, without dropping, in both tools.
COMPARE_SEED       = 0x51FA
COMPARE_STUCK      = 90
COMPARE_TRANSITION = 90
COMPARE_DIR        = $(FAULT_DIR)/compare

$(COMPARE_DIR)/inputs.stamp: dft/fault_bench.py dft/expand.py $(FAULT_EVALUATOR)
	@test -f $(NETLIST) -a -f $(CHAINS) || { echo "no netlist at $(NETLIST) or no chains at $(CHAINS)"; exit 1; }
	@test -f $(FAULT_LIST) || { echo "no fault list at $(FAULT_LIST): run make dft-model"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	cp $(FAULT_EVALUATOR) $(COMPARE_DIR)/evaluator
	$(FAULT_BENCH) compare-patterns --seed $(COMPARE_SEED) --out $(COMPARE_DIR)/patterns.pat
	python3 dft/expand.py --patterns $(COMPARE_DIR)/patterns.pat --evaluator $(COMPARE_DIR)/evaluator \
	  --flat $(COMPARE_DIR)/model.flat --threads 2 --out $(COMPARE_DIR)/expanded.txt
	$(FAULT_BENCH) capture-data $(FAULT_DESIGN) --expanded $(COMPARE_DIR)/expanded.txt --out $(COMPARE_DIR)/capture.dat
	$(FAULT_BENCH) directed --out $(COMPARE_DIR)/directed.txt
	$(FAULT_BENCH) select --faults $(FAULT_LIST) --seed $(COMPARE_SEED) --stuck $(COMPARE_STUCK) \
	  --transition $(COMPARE_TRANSITION) --out $(COMPARE_DIR)/drawn.txt
	cat $(COMPARE_DIR)/directed.txt $(COMPARE_DIR)/drawn.txt > $(COMPARE_DIR)/faults.txt
	$(FAULT_BENCH) capture-bench $(FAULT_DESIGN) --faults $(COMPARE_DIR)/faults.txt --out $(COMPARE_DIR)/fault_capture_tb.sv
	touch $@

$(COMPARE_DIR)/simulator.txt: $(COMPARE_DIR)/inputs.stamp $(CELL_MODELS)
	rm -f $(COMPARE_DIR)/simulator_*
	$(call fault_lanes,fault_capture_tb,$(COMPARE_DIR)/fault_capture_tb.sv,+patterns=$(COMPARE_DIR)/capture.dat +drop=0 +good=$(COMPARE_DIR)/good.txt,$(COMPARE_DIR)/simulator,$(COMPARE_RUNS))
	$(FAULT_BENCH) check-good $(FAULT_DESIGN) --expanded $(COMPARE_DIR)/expanded.txt --good $(COMPARE_DIR)/good.txt \
	  --out $(COMPARE_DIR)/good_check.txt
	cat $(COMPARE_DIR)/simulator_*.txt > $@

$(COMPARE_DIR)/evaluator.txt: $(COMPARE_DIR)/inputs.stamp
	$(FAULT_BENCH) matrix --evaluator $(COMPARE_DIR)/evaluator --flat $(COMPARE_DIR)/model.flat \
	  --patterns $(COMPARE_DIR)/patterns.pat --faults $(COMPARE_DIR)/faults.txt --work $(COMPARE_DIR)/single \
	  --threads 2 --out $@

fault-compare: $(COMPARE_DIR)/simulator.txt $(COMPARE_DIR)/evaluator.txt
	$(FAULT_BENCH) compare --simulator $(COMPARE_DIR)/simulator.txt --evaluator $(COMPARE_DIR)/evaluator.txt \
	  --faults $(COMPARE_DIR)/faults.txt --patterns $(COMPARE_DIR)/patterns.pat --out $(COMPARE_DIR)/report.txt

# The evaluator with every NAND2xp5 computing an AND2 must disagree with
# the simulator's results on the same faults and patterns.
fault-compare-bad: $(COMPARE_DIR)/simulator.txt
	$(FAULT_BENCH) break-flat --flat $(COMPARE_DIR)/model.flat --netlist $(NETLIST) --cell NAND2xp5 AND2x2 \
	  --out $(COMPARE_DIR)/model_bad.flat
	$(FAULT_BENCH) matrix --evaluator $(COMPARE_DIR)/evaluator --flat $(COMPARE_DIR)/model_bad.flat \
	  --patterns $(COMPARE_DIR)/patterns.pat --faults $(COMPARE_DIR)/faults.txt --work $(COMPARE_DIR)/single_bad \
	  --threads 2 --out $(COMPARE_DIR)/evaluator_bad.txt
	@$(FAULT_BENCH) compare --simulator $(COMPARE_DIR)/simulator.txt --evaluator $(COMPARE_DIR)/evaluator_bad.txt \
	  --faults $(COMPARE_DIR)/faults.txt --patterns $(COMPARE_DIR)/patterns.pat --out $(COMPARE_DIR)/report_bad.txt \
	  > $(COMPARE_DIR)/compare_bad.log 2>&1; status=$$?; cat $(COMPARE_DIR)/compare_bad.log; \
	if [ $$status -eq 0 ]; then echo "fault-compare-bad: the changed evaluator agrees with the simulator"; exit 1; fi; \
	grep -q "simulator and evaluator differ on" $(COMPARE_DIR)/compare_bad.log || \
	  { echo "fault-compare-bad: the comparison stopped without a verdict"; exit 1; }; \
	echo "fault-compare-bad: the changed evaluator disagrees with the simulator, as it must"

# ----------------------------------------------------------------------------
# Flush and chain test credit
# ----------------------------------------------------------------------------
# The grade's undetected stuck-at sample faults on the shift path, less
# those whose site never takes the opposite value in the good flush. A
# round holds one fault a chain where the fault's effect stays on its
# chain, else one fault. Results are kept in known.txt under a key of the
# netlist, chains, cell models and flush data, so that a later grade runs
# only the faults not yet run. A change of the bench generator does not
# change the key: remove known.txt after one.
FLUSH_DIR = $(FAULT_DIR)/flush
FLUSH_KEY = $$(cat $(NETLIST) $(CHAINS) $(CELL_MODELS) $(FLUSH_DIR)/flush.dat | sha256sum | cut -c1-16)

$(FLUSH_DIR)/good.stamp: dft/fault_bench.py $(FAULT_EXPANDED) $(CELL_MODELS)
	@mkdir -p $(FLUSH_DIR)
	$(FAULT_BENCH) flush-data $(FAULT_DESIGN) --expanded $(FAULT_EXPANDED) --out $(FLUSH_DIR)/flush.dat \
	  --cycles-out $(FLUSH_DIR)/cycles.txt
	$(FAULT_BENCH) flush-bench $(FAULT_DESIGN) --faults none --cycles-out $(FLUSH_DIR)/cycles.txt \
	  --out $(FLUSH_DIR)/good_tb.sv
	echo "rounds 0" > $(FLUSH_DIR)/no_rounds.txt
	$(FAULT_SIM) --top fault_flush_tb $(NETLIST_FILES) $(FLUSH_DIR)/good_tb.sv --activity $(FLUSH_DIR)/good.saif \
	  +flush=$(FLUSH_DIR)/flush.dat +rounds=$(FLUSH_DIR)/no_rounds.txt +out=$(FLUSH_DIR)/good.txt > $(FLUSH_DIR)/good.log 2>&1; \
	  status=$$?; grep -E "fault_flush_tb:" $(FLUSH_DIR)/good.log; test $$status -eq 0
	touch $@

fault-flush-credit: $(FLUSH_DIR)/good.stamp $(FAULT_SAMPLE) $(FAULT_UNDETECTED)
	$(FAULT_BENCH) candidates --kind flush --sample $(FAULT_SAMPLE) --undetected $(FAULT_UNDETECTED) \
	  --activity $(FLUSH_DIR)/good.saif --scope fault_flush_tb.dut --every $(FLUSH_DIR)/candidates.txt \
	  --known $(FLUSH_DIR)/known.txt --key $(FLUSH_KEY) --out $(FLUSH_DIR)/faults.txt --rounds $(FLUSH_DIR)/rounds.txt
	rm -f $(FLUSH_DIR)/flush_*.txt $(FLUSH_DIR)/flush_*.log
	@if [ -s $(FLUSH_DIR)/faults.txt ]; then \
	  $(FAULT_BENCH) flush-bench $(FAULT_DESIGN) --faults $(FLUSH_DIR)/faults.txt \
	    --cycles-out $(FLUSH_DIR)/cycles.txt --out $(FLUSH_DIR)/fault_flush_tb.sv || exit 1; \
	  $(MAKE) --no-print-directory fault-flush-rounds || exit 1; \
	fi
	@mkdir -p $(CREDIT_DIR)
	$(FAULT_BENCH) flush-credit --faults $(FLUSH_DIR)/candidates.txt --results \
	  $$(ls $(FLUSH_DIR)/flush_*.txt 2>/dev/null) --known $(FLUSH_DIR)/known.txt --key $(FLUSH_KEY) --out $(CREDIT_DIR)/flush.txt

# The good flush must fail once one expected unload bit of chain 0 is
# flipped in a copy of the flush data.
fault-flush-bad: $(FLUSH_DIR)/good.stamp
	$(FAULT_BENCH) flip-flush --flush $(FLUSH_DIR)/flush.dat --out $(FLUSH_DIR)/flush_bad.dat
	@$(FAULT_SIM) --top fault_flush_tb $(NETLIST_FILES) $(FLUSH_DIR)/good_tb.sv +flush=$(FLUSH_DIR)/flush_bad.dat \
	  +rounds=$(FLUSH_DIR)/no_rounds.txt +out=$(FLUSH_DIR)/bad.txt > $(FLUSH_DIR)/bad.log 2>&1; status=$$?; \
	grep -E "fault_flush_tb:" $(FLUSH_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "fault-flush-bad: the good flush passed a wrong expected bit"; exit 1; fi; \
	grep -q "good machine differs from the expected unload in 1 bits" $(FLUSH_DIR)/bad.log || \
	  { echo "fault-flush-bad: the run failed for another reason, log $(FLUSH_DIR)/bad.log"; exit 1; }; \
	echo "fault-flush-bad: the good flush fails on the flipped bit, as it must"

.PHONY: fault-flush-rounds fault-flush-bad
fault-flush-rounds:
	$(call fault_slices,fault_flush_tb,$(FLUSH_DIR)/fault_flush_tb.sv,+flush=$(FLUSH_DIR)/flush.dat +rounds=$(FLUSH_DIR)/rounds.txt +good=0,$(FLUSH_DIR)/flush)

# ----------------------------------------------------------------------------
# BIST credit
# ----------------------------------------------------------------------------
# Each undetected stuck-at sample fault whose site takes the opposite
# value in the good BIST run is run alone through the BIST bench, clean
# memories, at the faster grade's core clock. It counts when a check of
# the bench fails on known values. One build serves all runs and is
# removed after them; results are kept as for the flush, under a key of
# the netlist, cell and macro models and the BIST bench.
BIST_DIR       = $(FAULT_DIR)/bist
BIST_ARGUMENTS = +core_period_ns=0.833
BIST_CACHE     = $(BIST_DIR)/cache
BIST_KEY       = $$(cat $(NETLIST) $(CELL_MODELS) tests/bist_gate_tb.sv $(MACRO_MODELS) | sha256sum | cut -c1-16)

$(BIST_DIR)/good.stamp: dft/fault_bench.py $(CELL_MODELS)
	@mkdir -p $(BIST_DIR)
	$(FAULT_BENCH) bist-bench $(FAULT_DESIGN) --faults none --out $(BIST_DIR)/good_top.sv
	$(FAULT_SIM) --top fault_bist_top $(NETLIST_FILES) tests/bist_gate_tb.sv $(BIST_DIR)/good_top.sv \
	  --activity $(BIST_DIR)/good.saif $(BIST_ARGUMENTS) > $(BIST_DIR)/good.log 2>&1; \
	  status=$$?; grep -E "^bist_gate_tb" $(BIST_DIR)/good.log; test $$status -eq 0 && grep -q "^bist_gate_tb: PASS" $(BIST_DIR)/good.log
	touch $@

fault-bist-credit: $(BIST_DIR)/good.stamp $(FAULT_SAMPLE) $(FAULT_UNDETECTED)
	$(FAULT_BENCH) candidates --kind bist --sample $(FAULT_SAMPLE) --undetected $(FAULT_UNDETECTED) \
	  --activity $(BIST_DIR)/good.saif --scope fault_bist_top.bench.dut --every $(BIST_DIR)/candidates.txt \
	  --known $(BIST_DIR)/known.txt --key $(BIST_KEY) --out $(BIST_DIR)/faults.txt
	rm -rf $(BIST_DIR)/runs $(BIST_CACHE) && mkdir -p $(BIST_DIR)/runs
	@if [ -s $(BIST_DIR)/faults.txt ]; then \
	  $(FAULT_BENCH) bist-bench $(FAULT_DESIGN) --faults $(BIST_DIR)/faults.txt --out $(BIST_DIR)/fault_bist_top.sv || exit 1; \
	  mkdir -p $(BIST_CACHE); \
	  $(FAULT_SIM) --cache $(BIST_CACHE) --top fault_bist_top $(NETLIST_FILES) tests/bist_gate_tb.sv \
	    $(BIST_DIR)/fault_bist_top.sv +fault=-1 $(BIST_ARGUMENTS) > $(BIST_DIR)/runs/none.log 2>&1; \
	  grep -q "^bist_gate_tb: PASS" $(BIST_DIR)/runs/none.log || { echo "the BIST bench fails without a fault"; exit 1; }; \
	  start=$$(date +%s); count=$$(grep -c . $(BIST_DIR)/faults.txt); \
	  seq 0 $$(( count - 1 )) | xargs -r -P $(FAULT_RUNS) -I{} sh -c '$(FAULT_SIM) --cache $(BIST_CACHE) \
	    --top fault_bist_top $(NETLIST_FILES) tests/bist_gate_tb.sv $(BIST_DIR)/fault_bist_top.sv +fault={} \
	    $(BIST_ARGUMENTS) > $(BIST_DIR)/runs/fault_{}.log 2>&1; echo "exit $$?" >> $(BIST_DIR)/runs/fault_{}.log'; \
	  echo "fault_bist_top: $$count runs after $$(( $$(date +%s) - start )) s"; \
	  rm -rf $(BIST_CACHE); \
	fi
	@mkdir -p $(CREDIT_DIR)
	$(FAULT_BENCH) bist-credit --faults $(BIST_DIR)/faults.txt --work $(BIST_DIR)/runs --every $(BIST_DIR)/candidates.txt \
	  --known $(BIST_DIR)/known.txt --key $(BIST_KEY) --out $(CREDIT_DIR)/bist.txt

fault-credit:
	$(MAKE) --no-print-directory fault-flush-credit
	$(MAKE) --no-print-directory fault-bist-credit
