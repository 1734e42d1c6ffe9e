# ============================================================================
# units.mk: unit benches run in Verilator
# ============================================================================

BUILD        ?= build
UNIT_DIR      = $(BUILD)/units
UNIT_THREADS ?= 4
UNIT_SECONDS ?= 120
UNIT_SEED    ?= 1

.PHONY: unit-seqtab unit-seqtab-bad

# ----------------------------------------------------------------------------
# Sequence table
# ----------------------------------------------------------------------------
SEQTAB_DIR   = $(UNIT_DIR)/seqtab
SEQTAB_BENCH = $(SEQTAB_DIR)/obj/Vseqtab_tb
SEQTAB_FILES = rtl/kvc_pkg.sv models/kvc_stuck_bit.sv models/fakeram7_128x64.sv \
               rtl/kvc_sram_128x64.sv rtl/kvc_seqtab.sv tests/units/seqtab_tb.sv

# Faults put into the bench at run time, each of which must fail it
SEQTAB_FAULTS = model_countdown lost_set phantom_countdown

$(SEQTAB_BENCH): $(SEQTAB_FILES) tests/units/units.mk
	@mkdir -p $(SEQTAB_DIR)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_DIR)/obj $(SEQTAB_FILES) \
	  > $(SEQTAB_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_DIR)/build.log; exit 1; }

# Passes on exit code 0 with UNIT PASS as the bench's verdict
unit-seqtab: $(SEQTAB_BENCH)
	@timeout $(UNIT_SECONDS) $(SEQTAB_BENCH) +seed=$(UNIT_SEED) > $(SEQTAB_DIR)/run.log 2>&1; status=$$?; \
	  grep -E "^(STREAM|RATE|CHECKED|ERROR|UNIT)" $(SEQTAB_DIR)/run.log; \
	  echo "seqtab_tb: exit $$status, log $(SEQTAB_DIR)/run.log"; \
	  test $$status -eq 0 && test "$$(grep -E '^UNIT ' $(SEQTAB_DIR)/run.log | tail -1)" = "UNIT PASS"

# Passes only when every fault ends in the bench's own UNIT FAIL after at
# least one ERROR line, and not in a crash or a time-out
unit-seqtab-bad: $(SEQTAB_BENCH)
	@for fault in $(SEQTAB_FAULTS); do \
	  log=$(SEQTAB_DIR)/bad_$$fault.log; \
	  timeout $(UNIT_SECONDS) $(SEQTAB_BENCH) +seed=$(UNIT_SEED) +inject=$$fault > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$fault: the bench passed a bad case, log $$log"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$$fault: time-out, log $$log"; exit 1; fi; \
	  grep -q "^UNIT FAIL" $$log && grep -q "^ERROR" $$log || { echo "$$fault: stopped without a verdict (exit $$status), log $$log"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 '^ERROR' $$log)"; \
	done; \
	echo "seqtab_tb failed every bad case as it must"
