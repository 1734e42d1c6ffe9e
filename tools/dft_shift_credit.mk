# ============================================================================
# dft_shift_credit.mk: scan-path faults under fully shifted patterns
# ============================================================================

# The flush leaves the scan-enable faults undetected because every flop
# starts unknown. A pattern shifted in after the flush starts from a known
# state, so a flop that takes D instead of SI corrupts its load and unload.
# Each fault runs alone in the pattern bench, four single-thread runs side
# by side on one build. Every mismatch is reported, because the unload of
# the flush shows thousands of unknown values ahead of the first known one.
SHIFT_DIR      = $(FAULT_DIR)/shift
SHIFT_CACHE    = $(SHIFT_DIR)/cache
SHIFT_RUNS    ?= 4
SHIFT_PER_KIND = 3
SHIFT_LIMIT    = 1000000
SHIFT_VECTORS  = $(SHIFT_DIR)/shift.vec
SHIFT_CREDIT   = python3 dft/shift_credit.py
SHIFT_SIM      = $(NETLIST_SIM) --build-threads 2
SHIFT_BENCHES  = $(NETLIST_FILES) $(PATTERN_BENCH)
SHIFT_OTHERS   = $(filter-out $(CREDIT_DIR)/shift.txt,$(wildcard $(CREDIT_DIR)/*.txt))

fault-shift-credit fault-shift-credit-bad: SIM_THREADS = 1
fault-shift-credit fault-shift-credit-bad: SIM_SECONDS = 900

.PHONY: fault-shift-credit fault-shift-credit-bad

# $(call shift_runs,BENCH,VECTORS,COUNT,WORK)
# One build in a cache, the good run first, then one run a fault.
define shift_runs
	rm -rf $(4) $(SHIFT_CACHE) && mkdir -p $(4) $(SHIFT_CACHE)
	@start=$$(date +%s); \
	$(SHIFT_SIM) --cache $(SHIFT_CACHE) --top fault_shift_top $(SHIFT_BENCHES) $(1) +vectors=$(2) +fault=-1 \
	  +report_limit=$(SHIFT_LIMIT) > $(4)/good.log 2>&1; echo "exit $$?" >> $(4)/good.log; \
	grep -E "^pattern_tb: PASS" $(4)/good.log || { echo "fault_shift_top: the good run fails, log $(4)/good.log"; exit 1; }; \
	seq 0 $$(( $(3) - 1 )) | xargs -r -P $(SHIFT_RUNS) -I{} sh -c '$(SHIFT_SIM) --cache $(SHIFT_CACHE) \
	  --top fault_shift_top $(SHIFT_BENCHES) $(1) +vectors=$(2) +fault={} +report_limit=$(SHIFT_LIMIT) \
	  > $(4)/fault_{}.log 2>&1; echo "exit $$?" >> $(4)/fault_{}.log'; \
	echo "fault_shift_top: good run and $(3) fault runs after $$(( $$(date +%s) - start )) s"
	rm -rf $(SHIFT_CACHE)
endef

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# The flush and the first three committed patterns of every kind and
# domain, at the faster grade
$(SHIFT_VECTORS): $(FAULT_EXPANDED) dft/shift_credit.py dft/stil.py dft/stil_read.py
	@mkdir -p $(@D)
	select=$$($(SHIFT_CREDIT) select --expanded $(FAULT_EXPANDED) --per-kind $(SHIFT_PER_KIND)) && \
	  echo "patterns $$select" && \
	  $(STIL_WRITE) --select $$select --out $(SHIFT_DIR)/shift.stil > $(SHIFT_DIR)/stil.log
	python3 dft/stil_read.py --stil $(SHIFT_DIR)/shift.stil --exec grade_1200 --out $@

# ----------------------------------------------------------------------------
# Credit
# ----------------------------------------------------------------------------
# Candidates are the faults the flush ran and left undetected that the
# grade still lists and no other credit file names.
fault-shift-credit: netlist-present $(CELL_MODELS) $(SHIFT_VECTORS) $(FAULT_UNDETECTED)
	@test -f $(FLUSH_DIR)/known.txt || { echo "no flush results at $(FLUSH_DIR)/known.txt: run make fault-flush-credit"; exit 1; }
	$(SHIFT_CREDIT) candidates --known $(FLUSH_DIR)/known.txt --key $(FLUSH_KEY) --undetected $(FAULT_UNDETECTED) \
	  --credits $(SHIFT_OTHERS) --out $(SHIFT_DIR)/faults.txt
	$(SHIFT_CREDIT) bench $(FAULT_DESIGN) --faults $(SHIFT_DIR)/faults.txt --out $(SHIFT_DIR)/fault_shift_top.sv
	$(call shift_runs,$(SHIFT_DIR)/fault_shift_top.sv,$(SHIFT_VECTORS),$$(grep -c . $(SHIFT_DIR)/faults.txt),$(SHIFT_DIR)/runs)
	@mkdir -p $(CREDIT_DIR)
	$(SHIFT_CREDIT) credit --faults $(SHIFT_DIR)/faults.txt --work $(SHIFT_DIR)/runs --good $(SHIFT_DIR)/runs/good.log \
	  --results $(SHIFT_DIR)/results.txt --out $(CREDIT_DIR)/shift.txt

# A fault on the net of the first TIELO and of the first TIEHI cell, and
# the first credited fault with its force left out, must all pass as the
# good machine.
SHIFT_BAD = $(SHIFT_DIR)/bad

fault-shift-credit-bad: netlist-present $(CELL_MODELS) $(SHIFT_VECTORS)
	@test -s $(CREDIT_DIR)/shift.txt || { echo "no credited fault in $(CREDIT_DIR)/shift.txt: run make fault-shift-credit"; exit 1; }
	@mkdir -p $(SHIFT_BAD)
	grep -m1 -E "^ *TIELO" $(NETLIST) | awk '{print $$2 "/L sa0"}' > $(SHIFT_BAD)/faults.txt
	grep -m1 -E "^ *TIEHI" $(NETLIST) | awk '{print $$2 "/H sa1"}' >> $(SHIFT_BAD)/faults.txt
	grep -v "^#" $(CREDIT_DIR)/shift.txt | head -1 | awk '{print $$1, $$2}' >> $(SHIFT_BAD)/faults.txt
	@test $$(grep -c . $(SHIFT_BAD)/faults.txt) -eq 3 || { echo "fault-shift-credit-bad: no tie cell or no credited fault"; exit 1; }
	$(SHIFT_CREDIT) bench $(FAULT_DESIGN) --faults $(SHIFT_BAD)/faults.txt --no-force "$$(sed -n 3p $(SHIFT_BAD)/faults.txt)" \
	  --out $(SHIFT_BAD)/fault_shift_top.sv
	$(call shift_runs,$(SHIFT_BAD)/fault_shift_top.sv,$(SHIFT_VECTORS),3,$(SHIFT_BAD)/runs)
	$(SHIFT_CREDIT) credit --faults $(SHIFT_BAD)/faults.txt --work $(SHIFT_BAD)/runs --good $(SHIFT_BAD)/runs/good.log \
	  --results $(SHIFT_BAD)/results.txt --expect none
	@echo "fault-shift-credit-bad: the credit refuses tied nets and a fault without a force, as it must"
