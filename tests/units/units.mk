# ============================================================================
# units.mk: unit benches run in Verilator
# ============================================================================

BUILD        ?= build
UNIT_DIR      = $(BUILD)/units
UNIT_THREADS ?= 4
UNIT_SECONDS ?= 120
UNIT_SEED    ?= 1

.PHONY: unit-seqtab unit-seqtab-ahead unit-seqtab-wait-1-0 unit-seqtab-bad unit-seqtab-victim-2-2 unit-ordering-1-0 \
        unit-resbound unit-resbound-bad unit-resbound-2-0 \
        unit-access-2-0 unit-access-half

# ----------------------------------------------------------------------------
# Sequence table
# ----------------------------------------------------------------------------
SEQTAB_DIR   = $(UNIT_DIR)/seqtab
SEQTAB_BENCH = $(SEQTAB_DIR)/obj/Vseqtab_tb
SEQTAB_FILES = rtl/kvc_pkg.sv models/kvc_stuck_bit.sv models/fakeram7_128x64.sv \
               rtl/kvc_sram_128x64.sv rtl/kvc_seqtab.sv tests/units/seqtab_tb.sv

# Faults put into the bench at run time, each of which must fail it. The
# last five are put into the bench's view of the control lane and the macro
# ports, and each must be reported by its own check.
SEQTAB_FAULTS = model_countdown lost_set phantom_countdown \
                execute_twice lookup_in_execute define_ahead second_read hold_overflow

$(SEQTAB_BENCH): $(SEQTAB_FILES) tests/units/units.mk
	@mkdir -p $(SEQTAB_DIR)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_DIR)/obj $(SEQTAB_FILES) \
	  > $(SEQTAB_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_DIR)/build.log; exit 1; }

# The table with the control lane's turn after a refusal removed, built from
# a copy in the build folder. It must break the control wait bound in a case
# that the table itself passes.
SEQTAB_VARIANT_DIR   = $(SEQTAB_DIR)/control_never_first
SEQTAB_VARIANT_RTL   = $(SEQTAB_VARIANT_DIR)/kvc_seqtab.sv
SEQTAB_VARIANT_BENCH = $(SEQTAB_VARIANT_DIR)/obj/Vseqtab_tb
SEQTAB_VARIANT_CASE  = random_all_512_with_control

$(SEQTAB_VARIANT_RTL): rtl/kvc_seqtab.sv tests/units/units.mk
	@mkdir -p $(SEQTAB_VARIANT_DIR)
	sed 's/k_fill_first <= k_valid && !k_go && (k_fill_first || k_wants_fill);/k_fill_first <= 1\x27b0;/' $< > $@
	@if cmp -s $< $@; then echo "control_never_first: refusal rule not found in $<"; rm -f $@; exit 1; fi

$(SEQTAB_VARIANT_BENCH): $(SEQTAB_VARIANT_RTL) $(SEQTAB_FILES)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_VARIANT_DIR)/obj \
	  $(patsubst rtl/kvc_seqtab.sv,$(SEQTAB_VARIANT_RTL),$(SEQTAB_FILES)) \
	  > $(SEQTAB_VARIANT_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_VARIANT_DIR)/build.log; exit 1; }

# The table with the present choice left in the go-case choice. Every
# control operation alone then executes twice.
SEQTAB_AGAIN_DIR   = $(SEQTAB_DIR)/present_choice_again
SEQTAB_AGAIN_RTL   = $(SEQTAB_AGAIN_DIR)/kvc_seqtab.sv
SEQTAB_AGAIN_BENCH = $(SEQTAB_AGAIN_DIR)/obj/Vseqtab_tb
SEQTAB_AGAIN_CASE  = walk_end_alone

$(SEQTAB_AGAIN_RTL): rtl/kvc_seqtab.sv tests/units/units.mk
	@mkdir -p $(SEQTAB_AGAIN_DIR)
	sed 's/oldest_held(held_next & ~k_sel,/oldest_held(held_next,/' $< > $@
	@if cmp -s $< $@; then echo "present_choice_again: go-case choice not found"; rm -f $@; exit 1; fi

$(SEQTAB_AGAIN_BENCH): $(SEQTAB_AGAIN_RTL) $(SEQTAB_FILES)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_AGAIN_DIR)/obj \
	  $(patsubst rtl/kvc_seqtab.sv,$(SEQTAB_AGAIN_RTL),$(SEQTAB_FILES)) \
	  > $(SEQTAB_AGAIN_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_AGAIN_DIR)/build.log; exit 1; }

# The table of release 2.2, made in the build folder from rtl/ and the patch
# of the four-state runs, which keeps the assertion a_victim_known of 2.3, so
# that assertion is taken out here. The checksum is that of the 2.2 file, so
# that a later change to rtl/ that the patch still applies to cannot give a
# mix of the two tables.
SEQTAB_2_2_DIR    = $(SEQTAB_DIR)/table_2_2
SEQTAB_2_2_RTL    = $(SEQTAB_2_2_DIR)/kvc_seqtab.sv
SEQTAB_2_2_BENCH  = $(SEQTAB_2_2_DIR)/obj/Vseqtab_tb
SEQTAB_2_2_PATCH  = tests/cases/seqtab_release_2_2.patch
SEQTAB_2_2_SHA256 = 67619db9f45f3f8a9869c92932158d70e44f64e0e1dc72850b93bc0173f9526e

$(SEQTAB_2_2_RTL): rtl/kvc_seqtab.sv $(SEQTAB_2_2_PATCH) tests/units/units.mk
	@mkdir -p $(SEQTAB_2_2_DIR)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< $(SEQTAB_2_2_PATCH) > $@.patched || \
	  { echo "table_2_2: $(SEQTAB_2_2_PATCH) does not apply to $<"; rm -f $@.patched; exit 1; }
	sed '/^  a_victim_known : assert property/,+1d' $@.patched > $@ && rm -f $@.patched
	@echo "$(SEQTAB_2_2_SHA256)  $@" | sha256sum --check --status || \
	  { echo "table_2_2: $@ is not the table of release 2.2"; rm -f $@; exit 1; }

$(SEQTAB_2_2_BENCH): $(SEQTAB_2_2_RTL) $(SEQTAB_FILES)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_2_2_DIR)/obj \
	  $(patsubst rtl/kvc_seqtab.sv,$(SEQTAB_2_2_RTL),$(SEQTAB_FILES)) \
	  > $(SEQTAB_2_2_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_2_2_DIR)/build.log; exit 1; }

# The table of release 1.0, made from that of release 2.2 and a patch, with
# the checksum of the 1.0 file
SEQTAB_1_0_DIR    = $(SEQTAB_DIR)/table_1_0
SEQTAB_1_0_RTL    = $(SEQTAB_1_0_DIR)/kvc_seqtab.sv
SEQTAB_1_0_BENCH  = $(SEQTAB_1_0_DIR)/obj/Vseqtab_tb
SEQTAB_1_0_PATCH  = tests/cases/seqtab_release_1_0.patch
SEQTAB_1_0_SHA256 = 3406e043739350569155e0e93964595716733b3a7d91b8792f7f4c20f3b04cd4

$(SEQTAB_1_0_RTL): $(SEQTAB_2_2_RTL) $(SEQTAB_1_0_PATCH) tests/units/units.mk
	@mkdir -p $(SEQTAB_1_0_DIR)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< $(SEQTAB_1_0_PATCH) > $@ || \
	  { echo "table_1_0: $(SEQTAB_1_0_PATCH) does not apply to $<"; rm -f $@; exit 1; }
	@echo "$(SEQTAB_1_0_SHA256)  $@" | sha256sum --check --status || \
	  { echo "table_1_0: $@ is not the table of release 1.0"; rm -f $@; exit 1; }

$(SEQTAB_1_0_BENCH): $(SEQTAB_1_0_RTL) $(SEQTAB_FILES)
	verilator --binary --timing --assert -j $(UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module seqtab_tb -Mdir $(SEQTAB_1_0_DIR)/obj \
	  $(patsubst rtl/kvc_seqtab.sv,$(SEQTAB_1_0_RTL),$(SEQTAB_FILES)) \
	  > $(SEQTAB_1_0_DIR)/build.log 2>&1 || { tail -20 $(SEQTAB_1_0_DIR)/build.log; exit 1; }

# $(call seqtab_pass,BENCH,ARGUMENTS,LOG)
# Passes on exit code 0 with UNIT PASS as the bench's verdict
define seqtab_pass
	@timeout $(UNIT_SECONDS) $(1) +seed=$(UNIT_SEED) $(2) > $(3) 2>&1; status=$$?; \
	  grep -E "^(STREAM|RATE|WAIT|PHASE|CHECKED|ERROR|UNIT)" $(3); \
	  echo "seqtab_tb: exit $$status, log $(3)"; \
	  test $$status -eq 0 && test "$$(grep -E '^UNIT ' $(3) | tail -1)" = "UNIT PASS"
endef

# Present table, each wait counted from its own offer (141 edges)
unit-seqtab: $(SEQTAB_BENCH)
	$(call seqtab_pass,$(SEQTAB_BENCH),+wait_from=offer,$(SEQTAB_DIR)/run.log)

# Present table, each wait counted from the answer ahead of it (25 edges),
# which was the rule of release 1.0. The specification no longer states it,
# and the present table still keeps it.
unit-seqtab-ahead: $(SEQTAB_BENCH)
	$(call seqtab_pass,$(SEQTAB_BENCH),+wait_from=ahead,$(SEQTAB_DIR)/ahead.log)

# The 1.0 table under the 141-edge rule, in the worst case. It passes only
# when the bench fails there on control waits alone, and not in a crash, a
# time-out or another check.
SEQTAB_WORST_CASE = control_wait_worst

unit-seqtab-wait-1-0: $(SEQTAB_1_0_BENCH)
	@log=$(SEQTAB_1_0_DIR)/wait.log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_1_0_BENCH) +seed=$(UNIT_SEED) +wait_from=offer +case=$(SEQTAB_WORST_CASE) > $$log 2>&1; status=$$?; \
	grep -E "^(STREAM|RATE|WAIT|PHASE|CHECKED|ERROR|UNIT)" $$log; \
	if [ $$status -eq 0 ]; then echo "$(SEQTAB_WORST_CASE): the 1.0 table kept the bound, log $$log"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$(SEQTAB_WORST_CASE): time-out, log $$log"; exit 1; fi; \
	grep -q "^UNIT FAIL" $$log && grep -qE "^ERROR .*(still open|answered) after [0-9]+ edges" $$log || \
	  { echo "$(SEQTAB_WORST_CASE): no control wait error (exit $$status), log $$log"; exit 1; }; \
	if grep "^ERROR" $$log | grep -qvE "(still open|answered) after [0-9]+ edges"; then \
	  echo "$(SEQTAB_WORST_CASE): errors other than control waits, log $$log"; exit 1; fi; \
	echo "$(SEQTAB_WORST_CASE): the 1.0 table breaks the bound, $$(grep '^WAIT $(SEQTAB_WORST_CASE)' $$log | tr -s ' ')"

# The 1.0 table serves a walk end ahead of an older table read of its
# sequence, so it must fail the order of taking. The bench's model and the
# case itself both report that read's answer.
SEQTAB_ORDER_CASE = order_read_then_end

# Passes only when every fault ends in the bench's own UNIT FAIL after at
# least one ERROR line, and not in a crash or a time-out, with a fault of the
# lane or the macro ports reported first by its own check. The variants must
# fail on a control wait in the case that the table passes, and on the
# execute-once checks. The 1.0 table must fail the order of taking, and the
# 2.2 table the victim of a fill after a drain.
unit-seqtab-bad: $(SEQTAB_BENCH) $(SEQTAB_VARIANT_BENCH) $(SEQTAB_AGAIN_BENCH) $(SEQTAB_1_0_BENCH) \
                 unit-seqtab-victim-2-2
	@for fault in $(SEQTAB_FAULTS); do \
	  case $$fault in \
	    execute_twice)     want="executed again";; \
	    lookup_in_execute) want="lookup chose the .* in its execute cycle";; \
	    define_ahead)      want="define holds the lane while";; \
	    second_read)       want="macro reads in one cycle";; \
	    hold_overflow)     want="meets the full holding register";; \
	    *)                 want="";; \
	  esac; \
	  log=$(SEQTAB_DIR)/bad_$$fault.log; \
	  timeout $(UNIT_SECONDS) $(SEQTAB_BENCH) +seed=$(UNIT_SEED) +inject=$$fault > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$fault: the bench passed a bad case, log $$log"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$$fault: time-out, log $$log"; exit 1; fi; \
	  grep -q "^UNIT FAIL" $$log && grep -q "^ERROR" $$log || { echo "$$fault: stopped without a verdict (exit $$status), log $$log"; exit 1; }; \
	  grep -m1 "^ERROR" $$log | grep -qE "$$want" || { echo "$$fault: first error is not from its check, log $$log"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 '^ERROR' $$log)"; \
	done; \
	log=$(SEQTAB_AGAIN_DIR)/run.log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_AGAIN_BENCH) +seed=$(UNIT_SEED) +wait_from=offer +case=$(SEQTAB_AGAIN_CASE) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "present_choice_again: the bench passed a bad case, log $$log"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "present_choice_again: time-out, log $$log"; exit 1; fi; \
	grep -q "^UNIT FAIL" $$log && grep -q "^ERROR .*lookup chose the .* in its execute cycle" $$log && \
	  grep -q "^ERROR .* executed again" $$log || \
	  { echo "present_choice_again: no execute-once error (exit $$status), log $$log"; exit 1; }; \
	echo "present_choice_again: $$(grep -m1 '^ERROR' $$log)"; \
	log=$(SEQTAB_DIR)/case_$(SEQTAB_VARIANT_CASE).log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_BENCH) +seed=$(UNIT_SEED) +case=$(SEQTAB_VARIANT_CASE) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^UNIT PASS" $$log; then echo "$(SEQTAB_VARIANT_CASE): the table itself fails it (exit $$status), log $$log"; exit 1; fi; \
	echo "$(SEQTAB_VARIANT_CASE): table passes, $$(grep '^WAIT $(SEQTAB_VARIANT_CASE)' $$log | tr -s ' ')"; \
	log=$(SEQTAB_VARIANT_DIR)/run.log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_VARIANT_BENCH) +seed=$(UNIT_SEED) +case=$(SEQTAB_VARIANT_CASE) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "control_never_first: the bench passed a bad case, log $$log"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "control_never_first: time-out, log $$log"; exit 1; fi; \
	grep -q "^UNIT FAIL" $$log && grep -qE "^ERROR .*(still open|answered) after [0-9]+ edges" $$log || \
	  { echo "control_never_first: no control wait error (exit $$status), log $$log"; exit 1; }; \
	echo "control_never_first: $$(grep -m1 -E '^ERROR .*edges' $$log)"; \
	log=$(SEQTAB_1_0_DIR)/order.log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_1_0_BENCH) +seed=$(UNIT_SEED) +wait_from=offer +case=$(SEQTAB_ORDER_CASE) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(SEQTAB_ORDER_CASE): the 1.0 table kept the order of taking, log $$log"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$(SEQTAB_ORDER_CASE): time-out, log $$log"; exit 1; fi; \
	grep -q "^UNIT FAIL" $$log && grep -q "^ERROR .*$(SEQTAB_ORDER_CASE): table read answered with" $$log || \
	  { echo "$(SEQTAB_ORDER_CASE): no entry error on the 1.0 table (exit $$status), log $$log"; exit 1; }; \
	if grep "^ERROR" $$log | grep -qvE "$(SEQTAB_ORDER_CASE): table read answered with|operations gives a table answer"; then \
	  echo "$(SEQTAB_ORDER_CASE): errors other than on the table read's answer, log $$log"; exit 1; fi; \
	echo "$(SEQTAB_ORDER_CASE) on the 1.0 table: $$(grep -m1 '^ERROR .*$(SEQTAB_ORDER_CASE)' $$log)"; \
	echo "seqtab_tb failed every bad case as it must"

# The 2.2 table compares the empty head slot's number with every tag, so it
# never takes the line of that number, 0 after a drain, as a victim. It must
# fail the fill after a drain on the victim of its fills alone.
SEQTAB_FILL_CASE = fill_after_drain

unit-seqtab-victim-2-2: $(SEQTAB_2_2_BENCH)
	@log=$(SEQTAB_2_2_DIR)/fill.log; \
	timeout $(UNIT_SECONDS) $(SEQTAB_2_2_BENCH) +seed=$(UNIT_SEED) +wait_from=offer +case=$(SEQTAB_FILL_CASE) > $$log 2>&1; status=$$?; \
	grep -E "^(STREAM|WAIT|ERROR|UNIT)" $$log; \
	if [ $$status -eq 0 ]; then echo "$(SEQTAB_FILL_CASE): the 2.2 table took the oldest line, log $$log"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$(SEQTAB_FILL_CASE): time-out, log $$log"; exit 1; fi; \
	grep -q "^UNIT FAIL" $$log && grep -q "^ERROR .*$(SEQTAB_FILL_CASE): fill of [0-9]* took the line of sequence" $$log || \
	  { echo "$(SEQTAB_FILL_CASE): no victim error on the 2.2 table (exit $$status), log $$log"; exit 1; }; \
	if grep "^ERROR" $$log | grep -qv "$(SEQTAB_FILL_CASE): fill of [0-9]* took the line of sequence"; then \
	  echo "$(SEQTAB_FILL_CASE): errors other than on the victim, log $$log"; exit 1; fi; \
	echo "$(SEQTAB_FILL_CASE) on the 2.2 table: $$(grep -c '^ERROR' $$log) fills took another line than the oldest"

# ----------------------------------------------------------------------------
# Top-level ordering run on the 1.0 sequence table
# ----------------------------------------------------------------------------
# The bench of design.json on rtl/ with the 1.0 table in place of the
# present one, built as the sign-off builds a bench. The present TAP is kept,
# so that the bench's IDCODE is not what fails. The clock gate and the tie
# cells that the RTL instantiates come from the kit's cell models. The
# ordering run must fail on the sequence-table access bound alone, in its
# table_behind_walks case, which the present RTL passes.
TOP_BENCH_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
TOP_BENCH_MODELS = models/kvc_stuck_bit.sv models/fakeram7_128x64.sv models/fakeram_256x64.sv \
                   models/fakeregfile_128x64.sv
TOP_BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(call top_bench_build,DIR,RTL_FILES)
# Builds the top-level bench in DIR/obj on the given RTL files
define top_bench_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j $(UNIT_THREADS) --top-module kvc_tb -Mdir $(1)/obj \
	  $(TOP_BENCH_MODELS) $(TOP_BENCH_CELLS) $(2) $(TOP_BENCH_FILES) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

ORDERING_1_0_DIR   = $(UNIT_DIR)/ordering_1_0
ORDERING_1_0_BENCH = $(ORDERING_1_0_DIR)/obj/Vkvc_tb
ORDERING_1_0_RTL   = $(patsubst rtl/kvc_seqtab.sv,$(SEQTAB_1_0_RTL),$(RTL_FILES))
ORDERING_1_0_RUN   = +verilator+seed+1 +test=ordering +period_ns=1.0

$(ORDERING_1_0_BENCH): $(ORDERING_1_0_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_MODELS) design.json tests/units/units.mk
	@if [ "$(filter $(SEQTAB_1_0_RTL),$(ORDERING_1_0_RTL))" = "" ]; then echo "ordering_1_0: rtl/kvc_seqtab.sv not in design.json"; exit 1; fi
	$(call top_bench_build,$(ORDERING_1_0_DIR),$(ORDERING_1_0_RTL))

unit-ordering-1-0: $(ORDERING_1_0_BENCH)
	@log=$(ORDERING_1_0_DIR)/ordering.log; \
	start=$$(date +%s); \
	timeout $(UNIT_SECONDS) $(ORDERING_1_0_BENCH) $(ORDERING_1_0_RUN) > $$log 2>&1; status=$$?; \
	grep -E "^BENCH|table behind walks" $$log; \
	echo "ordering on the 1.0 table: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	if [ $$status -eq 124 ]; then echo "ordering: time-out"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log; then echo "ordering: the 1.0 table kept the bound"; exit 1; fi; \
	grep -qE "^BENCH FAIL at .*APB sequence-table (write|read) ended [0-9]+ pclk cycles" $$log || \
	  { echo "ordering: no sequence-table access over its bound"; exit 1; }; \
	if grep -E "^BENCH FAIL at " $$log | grep -qvE "APB sequence-table (write|read) ended [0-9]+ pclk cycles"; then \
	  echo "ordering: failures other than the sequence-table access bound"; exit 1; fi; \
	echo "ordering: the 1.0 table breaks the sequence-table access bound, worst" \
	  "$$(grep -oE 'ended [0-9]+ pclk' $$log | grep -oE '[0-9]+' | sort -n | tail -1) pclk cycles of those seen"

# ----------------------------------------------------------------------------
# Crossbars of earlier releases
# ----------------------------------------------------------------------------
# Made in the build folder from rtl/ and patches, each checked against the
# checksum of its release's file as for the 1.0 table. Release 2.2 kept the
# crossbar of 2.1, so its walk turn, kept then for the next base-layer
# change, is the 2.1 crossbar with that turn's patch.
XBAR_DIR        = $(UNIT_DIR)/xbar
XBAR_2_1_RTL    = $(XBAR_DIR)/release_2_1/kvc_xbar.sv
XBAR_2_1_PATCH  = tests/cases/xbar_release_2_1.patch
XBAR_2_1_SHA256 = 776e777c8baed811cfdf37c3a31e7ea659818af423d9b876640a2af9527be526
XBAR_2_2_RTL    = $(XBAR_DIR)/turn_2_2/kvc_xbar.sv
XBAR_2_2_PATCH  = tests/cases/xbar_walk_turn_2_2.patch
XBAR_2_2_SHA256 = 44e2384dcdbdc33a91f03a25df43964715b88458a6d715cf1d553f029a27b174

$(XBAR_2_1_RTL): rtl/kvc_xbar.sv $(XBAR_2_1_PATCH) tests/units/units.mk
	@mkdir -p $(@D)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< $(XBAR_2_1_PATCH) > $@ || \
	  { echo "xbar_2_1: $(XBAR_2_1_PATCH) does not apply to $<"; rm -f $@; exit 1; }
	@echo "$(XBAR_2_1_SHA256)  $@" | sha256sum --check --status || \
	  { echo "xbar_2_1: $@ is not the crossbar of release 2.1"; rm -f $@; exit 1; }

$(XBAR_2_2_RTL): $(XBAR_2_1_RTL) $(XBAR_2_2_PATCH)
	@mkdir -p $(@D)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< $(XBAR_2_2_PATCH) > $@ || \
	  { echo "xbar_2_2: $(XBAR_2_2_PATCH) does not apply to $<"; rm -f $@; exit 1; }
	@echo "$(XBAR_2_2_SHA256)  $@" | sha256sum --check --status || \
	  { echo "xbar_2_2: $@ is not the 2.1 crossbar with the walk turn of release 2.2"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Residency-table access over APB behind PAGE_MAP streams
# ----------------------------------------------------------------------------
# The whole block, built with the models and cells of the top-level bench.
# Every access is held to 11 pclk cycles and to the wait derived at its
# bank: one load lost, two operations entering the bank ahead of it (with
# the four in the queue, six), and an answer within two core cycles an
# operation of the wait alone. A bank's answer held for a client may let at
# most seven answers of other banks to that client pass.
RESBOUND_DIR   = $(UNIT_DIR)/resbound
RESBOUND_BENCH = $(RESBOUND_DIR)/obj/Vresbound_tb
RESBOUND_FILES = $(TOP_BENCH_MODELS) $(TOP_BENCH_CELLS) $(RTL_FILES) tests/units/resbound_tb.sv
RESBOUND_FLAGS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY \
                 -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(UNIT_THREADS) \
                 --top-module resbound_tb

# Errors of the two bound checks, and of nothing else
RESBOUND_BOUND_ERROR   = ended [0-9]+ pclk cycles after the setup phase
RESBOUND_DERIVED_ERROR = derived wait:

$(RESBOUND_BENCH): $(RESBOUND_FILES) tests/units/units.mk
	@mkdir -p $(RESBOUND_DIR)
	verilator $(RESBOUND_FLAGS) -Mdir $(RESBOUND_DIR)/obj $(RESBOUND_FILES) \
	  > $(RESBOUND_DIR)/build.log 2>&1 || { tail -20 $(RESBOUND_DIR)/build.log; exit 1; }

# The crossbar of release 2.0, made from that of release 2.1 and a patch,
# with the checksum of the 2.0 file
XBAR_2_0_DIR    = $(RESBOUND_DIR)/xbar_2_0
XBAR_2_0_RTL    = $(XBAR_2_0_DIR)/kvc_xbar.sv
XBAR_2_0_BENCH  = $(XBAR_2_0_DIR)/obj/Vresbound_tb
XBAR_2_0_PATCH  = tests/cases/xbar_release_2_0.patch
XBAR_2_0_SHA256 = 707b474ba6396cc38d0ca11d8f5918a2c0dfb6b82686161e11b01860dad1a7fe

$(XBAR_2_0_RTL): $(XBAR_2_1_RTL) $(XBAR_2_0_PATCH) tests/units/units.mk
	@mkdir -p $(XBAR_2_0_DIR)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< $(XBAR_2_0_PATCH) > $@ || \
	  { echo "xbar_2_0: $(XBAR_2_0_PATCH) does not apply to $<"; rm -f $@; exit 1; }
	@echo "$(XBAR_2_0_SHA256)  $@" | sha256sum --check --status || \
	  { echo "xbar_2_0: $@ is not the crossbar of release 2.0"; rm -f $@; exit 1; }

$(XBAR_2_0_BENCH): $(XBAR_2_0_RTL) $(RESBOUND_FILES)
	verilator $(RESBOUND_FLAGS) -Mdir $(XBAR_2_0_DIR)/obj \
	  $(patsubst rtl/kvc_xbar.sv,$(XBAR_2_0_RTL),$(RESBOUND_FILES)) \
	  > $(XBAR_2_0_DIR)/build.log 2>&1 || { tail -20 $(XBAR_2_0_DIR)/build.log; exit 1; }

# Both core clocks of the specification
RESBOUND_PERIODS = 1.0 0.833

unit-resbound: $(RESBOUND_BENCH)
	@for period in $(RESBOUND_PERIODS); do \
	  log=$(RESBOUND_DIR)/run_$$period.log; \
	  timeout $(UNIT_SECONDS) $(RESBOUND_BENCH) +verilator+seed+$(UNIT_SEED) +period_ns=$$period > $$log 2>&1; status=$$?; \
	  grep -E "^(core period|WAIT|RATE|CHECKED|ERROR|UNIT)" $$log; \
	  echo "resbound_tb at $$period ns: exit $$status, log $$log"; \
	  test $$status -eq 0 && test "$$(grep -E '^UNIT ' $$log | tail -1)" = "UNIT PASS" || exit 1; \
	done

# $(call resbound_fails,BENCH,ARGUMENTS,LOG,LABEL,ERRORS)
# Passes only when the bench ends in its own UNIT FAIL with at least one
# error matching ERRORS and none other, and not in a crash or a time-out
define resbound_fails
	@timeout $(UNIT_SECONDS) $(1) +verilator+seed+$(UNIT_SEED) $(2) > $(3) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(4): the bench passed a bad case, log $(3)"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$(4): time-out, log $(3)"; exit 1; fi; \
	grep -q "^UNIT FAIL" $(3) && grep -qE "^ERROR .*($(5))" $(3) || \
	  { echo "$(4): no error of the check (exit $$status), log $(3)"; exit 1; }; \
	if grep "^ERROR" $(3) | grep -qvE "$(5)"; then echo "$(4): errors of other checks, log $(3)"; exit 1; fi; \
	echo "$(4): $$(grep -c '^ERROR' $(3)) errors, first: $$(grep -m1 '^ERROR' $(3))"; \
	grep "^CHECKED" $(3)
endef

# The crossbar of release 2.0 at the base grade. Its APB requests wait for
# the whole stream, so the bench must fail on its bound checks alone.
unit-resbound-2-0: $(XBAR_2_0_BENCH)
	$(call resbound_fails,$(XBAR_2_0_BENCH),+period_ns=1.0,$(XBAR_2_0_DIR)/run.log,xbar_2_0,$(RESBOUND_BOUND_ERROR)|$(RESBOUND_DERIVED_ERROR))

# The present RTL against checks that are too tight, each of which must
# fail alone: a bound of 4 pclk cycles (a core register's), no load lost,
# four operations ahead, which leaves none to enter the bank ahead, and one
# answer of another bank passing a held one.
unit-resbound-bad: $(RESBOUND_BENCH) unit-resbound-2-0
	$(call resbound_fails,$(RESBOUND_BENCH),+bound_pclk=4,$(RESBOUND_DIR)/bound_4.log,bound 4,$(RESBOUND_BOUND_ERROR))
	$(call resbound_fails,$(RESBOUND_BENCH),+loads_lost=0,$(RESBOUND_DIR)/lost_0.log,no load lost,$(RESBOUND_DERIVED_ERROR) loads lost)
	$(call resbound_fails,$(RESBOUND_BENCH),+ops_ahead=4,$(RESBOUND_DIR)/ahead_4.log,four operations ahead,$(RESBOUND_DERIVED_ERROR) [0-9]+ operations entered|$(RESBOUND_DERIVED_ERROR) APB request answered)
	$(call resbound_fails,$(RESBOUND_BENCH),+answers_passed=1,$(RESBOUND_DIR)/passed_1.log,one answer passed,$(RESBOUND_DERIVED_ERROR) answer of bank)
	@echo "resbound_tb failed every bad case as it must"

# ----------------------------------------------------------------------------
# Top-level residency access run on the 2.0 crossbar
# ----------------------------------------------------------------------------
# The bench of design.json on rtl/ with the crossbar of release 2.0, built as
# for the ordering run above. The residency_access run must fail on the
# residency-table access bound alone, which the present RTL keeps.
ACCESS_2_0_DIR   = $(UNIT_DIR)/access_2_0
ACCESS_2_0_BENCH = $(ACCESS_2_0_DIR)/obj/Vkvc_tb
ACCESS_2_0_RTL   = $(patsubst rtl/kvc_xbar.sv,$(XBAR_2_0_RTL),$(RTL_FILES))
ACCESS_2_0_RUN   = +verilator+seed+1 +test=residency_access +period_ns=1.0

$(ACCESS_2_0_BENCH): $(ACCESS_2_0_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_MODELS) design.json tests/units/units.mk
	@if [ "$(filter $(XBAR_2_0_RTL),$(ACCESS_2_0_RTL))" = "" ]; then echo "access_2_0: rtl/kvc_xbar.sv not in design.json"; exit 1; fi
	$(call top_bench_build,$(ACCESS_2_0_DIR),$(ACCESS_2_0_RTL))

unit-access-2-0: $(ACCESS_2_0_BENCH)
	@log=$(ACCESS_2_0_DIR)/residency_access.log; \
	start=$$(date +%s); \
	timeout $(UNIT_SECONDS) $(ACCESS_2_0_BENCH) $(ACCESS_2_0_RUN) > $$log 2>&1; status=$$?; \
	grep -E "^BENCH|residency access:" $$log | head -20; \
	echo "residency_access on the 2.0 crossbar: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	if [ $$status -eq 124 ]; then echo "residency_access: time-out"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log; then echo "residency_access: the 2.0 crossbar kept the bound"; exit 1; fi; \
	grep -qE "^BENCH FAIL at .*APB residency-table (write|read) ended [0-9]+ pclk cycles" $$log || \
	  { echo "residency_access: no residency-table access over its bound"; exit 1; }; \
	if grep -E "^BENCH FAIL at " $$log | grep -qvE "APB residency-table (write|read) ended [0-9]+ pclk cycles"; then \
	  echo "residency_access: failures other than the residency-table access bound"; exit 1; fi; \
	echo "residency_access: the 2.0 crossbar breaks the residency-table access bound, worst" \
	  "$$(grep -oE 'residency-table (write|read) ended [0-9]+ pclk' $$log | grep -oE '[0-9]+' | sort -n | tail -1) pclk cycles of those seen"

# The APB slave with the halves of a residency word swapped, from a copy in
# the build folder. The residency access run must fail on the check of
# reads against the page's latest entries, among others.
ACCESS_HALF_DIR   = $(UNIT_DIR)/access_half
ACCESS_HALF_RTL   = $(ACCESS_HALF_DIR)/kvc_apb.sv
ACCESS_HALF_BENCH = $(ACCESS_HALF_DIR)/obj/Vkvc_tb
ACCESS_HALF_FILES = $(patsubst rtl/kvc_apb.sv,$(ACCESS_HALF_RTL),$(RTL_FILES))

$(ACCESS_HALF_RTL): rtl/kvc_apb.sv tests/units/units.mk
	@mkdir -p $(ACCESS_HALF_DIR)
	sed 's/tbl_page\[0\] ? bank_rsp.word\[63:32\] : bank_rsp.word\[31:0\]/tbl_page[0] ? bank_rsp.word[31:0] : bank_rsp.word[63:32]/' $< > $@
	@if cmp -s $< $@; then echo "access_half: half select not found in $<"; rm -f $@; exit 1; fi

$(ACCESS_HALF_BENCH): $(ACCESS_HALF_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_MODELS) design.json tests/units/units.mk
	$(call top_bench_build,$(ACCESS_HALF_DIR),$(ACCESS_HALF_FILES))

unit-access-half: $(ACCESS_HALF_BENCH)
	@log=$(ACCESS_HALF_DIR)/residency_access.log; \
	timeout $(UNIT_SECONDS) $(ACCESS_HALF_BENCH) +verilator+seed+1 +test=residency_access +period_ns=0.833 > $$log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "access_half: time-out, log $$log"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log; then echo "access_half: the bench passed a bad case, log $$log"; exit 1; fi; \
	grep -qE "^BENCH FAIL at .*which is none of its [0-9]+ latest entries" $$log || \
	  { echo "access_half: no read judged against the page's latest entries failed, log $$log"; exit 1; }; \
	echo "access_half: $$(grep -cE '^BENCH FAIL at .*latest entries' $$log) reads outside the latest entries, first:"; \
	grep -m1 -E "^BENCH FAIL at .*latest entries" $$log


# ----------------------------------------------------------------------------
# Crossbar arbitration at a bank
# ----------------------------------------------------------------------------
# The crossbar and its eight banks alone, five lanes walking through bank 3
# beside PAGE_MAP streams without pauses and with pauses of 1 to 8 loads,
# lanes that come and go, COMMITs and APB requests. The grant of every load
# is checked against the order at a bank and the rotation among waiting
# lanes. Every walk is held to 10 loads, at most 4 to other lanes and 5 to
# PAGE_MAPs, with its COMMIT and APB loads on top, and to two core cycles a
# load and one more. Every COMMIT may lose one load, to an APB turn, every
# APB request one load and every PAGE_MAP one load to a walk turn. The turn
# state is read after every reset.
.PHONY: unit-walkturn unit-walkturn-gaps unit-walkturn-answers unit-walkturn-reset unit-walkturn-bad \
        unit-walkturn-2-1 unit-walkturn-gaps-2-2 unit-walkturn-mutants unit-walkturn-mutants-rotation \
        unit-resbound-walkturn

WALKTURN_DIR   = $(UNIT_DIR)/walkturn
WALKTURN_BENCH = $(WALKTURN_DIR)/xbar_2_3/obj/Vwalkturn_tb
WALKTURN_FILES = rtl/kvc_pkg.sv models/kvc_stuck_bit.sv models/fakeram_256x64.sv rtl/kvc_sram_256x64.sv \
                 rtl/kvc_resbank.sv rtl/kvc_xbar.sv tests/units/walkturn_tb.sv
WALKTURN_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 --x-initial unique --x-assign unique -j $(UNIT_THREADS) --top-module walkturn_tb
WALKTURN_SEEDS = 1 2 3 4 5

# $(call walkturn_build,DIR,CROSSBAR,OPTIONS)
# Builds the bench in DIR/obj with CROSSBAR in place of rtl/kvc_xbar.sv
define walkturn_build
	@mkdir -p $(1)
	verilator $(WALKTURN_FLAGS) $(3) -Mdir $(1)/obj $(patsubst rtl/kvc_xbar.sv,$(2),$(WALKTURN_FILES)) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(WALKTURN_BENCH): $(WALKTURN_FILES) tests/units/units.mk
	$(call walkturn_build,$(WALKTURN_DIR)/xbar_2_3,rtl/kvc_xbar.sv,--assert)

# Crossbars of releases 2.1 and 2.2, whose turn state has other names
WALKTURN_2_1_BENCH = $(WALKTURN_DIR)/xbar_2_1/obj/Vwalkturn_tb
WALKTURN_2_2_BENCH = $(WALKTURN_DIR)/xbar_2_2/obj/Vwalkturn_tb

$(WALKTURN_2_1_BENCH): $(XBAR_2_1_RTL) $(WALKTURN_FILES)
	$(call walkturn_build,$(WALKTURN_DIR)/xbar_2_1,$(XBAR_2_1_RTL),--assert -DXBAR_RELEASE_2_1)

$(WALKTURN_2_2_BENCH): $(XBAR_2_2_RTL) $(WALKTURN_FILES)
	$(call walkturn_build,$(WALKTURN_DIR)/xbar_2_2,$(XBAR_2_2_RTL),--assert -DXBAR_RELEASE_2_2)

# Turn state left without its reset. From a random start the turn state
# must be found set after reset.
WALKTURN_NORESET_DIR   = $(WALKTURN_DIR)/no_reset
WALKTURN_NORESET_RTL   = $(WALKTURN_NORESET_DIR)/kvc_xbar.sv
WALKTURN_NORESET_BENCH = $(WALKTURN_NORESET_DIR)/obj/Vwalkturn_tb

$(WALKTURN_NORESET_RTL): rtl/kvc_xbar.sv tests/units/units.mk
	@mkdir -p $(WALKTURN_NORESET_DIR)
	sed "/^      walk_waited  <= '0;/d; /^      lane_waiting <= '0;/d; /^      lane_last    <= '0;/d" $< > $@
	@if [ $$(diff $< $@ | grep -c '^<') -ne 3 ]; then echo "no_reset: turn state resets not found in $<"; rm -f $@; exit 1; fi

$(WALKTURN_NORESET_BENCH): $(WALKTURN_NORESET_RTL) $(WALKTURN_FILES)
	$(call walkturn_build,$(WALKTURN_NORESET_DIR),$(WALKTURN_NORESET_RTL),--assert)

# Every load that goes to a lane given to the lowest lane that wants it, with
# no rotation. Lanes that come back sooner then hold a higher lane off, which
# both the bench's bound checks and the crossbar's bound assertion must find.
WALKTURN_LOWEST_DIR   = $(WALKTURN_DIR)/lowest_lane
WALKTURN_LOWEST_RTL   = $(WALKTURN_LOWEST_DIR)/kvc_xbar.sv
WALKTURN_LOWEST_BENCH = $(WALKTURN_LOWEST_DIR)/obj/Vwalkturn_tb

$(WALKTURN_LOWEST_RTL): rtl/kvc_xbar.sv tests/units/units.mk
	@mkdir -p $(WALKTURN_LOWEST_DIR)
	sed "s/lane_pick\[b\]     = (lane_waiting\[b\] != '0) ? lane_rotation\[b\] : lane_ranked\[b\];/lane_pick[b]     = lane_ranked[b];/" $< > $@
	@if cmp -s $< $@; then echo "lowest_lane: rotation not found in $<"; rm -f $@; exit 1; fi

$(WALKTURN_LOWEST_BENCH): $(WALKTURN_LOWEST_RTL) $(WALKTURN_FILES)
	$(call walkturn_build,$(WALKTURN_LOWEST_DIR),$(WALKTURN_LOWEST_RTL),--assert)

# $(call walkturn_pass,BENCH,ARGUMENTS,LOG)
# Passes on exit code 0 with the bench's own PASS line
define walkturn_pass
	@start=$$(date +%s); \
	timeout $(UNIT_SECONDS) $(1) $(2) > $(3) 2>&1; status=$$?; \
	grep -E "^(core period|limits|WAIT|WORST|CHECKED|ERROR|walkturn_tb:)|%Error: .*Assertion failed" $(3); \
	echo "walkturn_tb: exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
	test $$status -eq 0 && test "$$(grep -E '^walkturn_tb: ' $(3) | tail -1)" = "walkturn_tb: PASS"
endef

# $(call walkturn_fails,BENCH,ARGUMENTS,LOG,LABEL,NEEDED,ALLOWED,ASSERTION)
# Passes only when the bench ends in its own FAIL line, and not in a crash
# or a time-out, with its first error matching NEEDED and none outside
# ALLOWED. With ASSERTION given, that crossbar assertion must have failed
# too; the error limit lets the run go on past it to the bench's verdict.
define walkturn_fails
	@start=$$(date +%s); \
	timeout $(UNIT_SECONDS) $(1) +verilator+error+limit+1000000 $(2) > $(3) 2>&1; status=$$?; \
	grep -E "^(WORST|CHECKED|ERRORS)" $(3); \
	echo "$(4): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
	if [ $$status -eq 0 ]; then echo "$(4): the bench passed a bad case"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$(4): time-out"; exit 1; fi; \
	grep -q "^walkturn_tb: FAIL" $(3) && grep -m1 "^ERROR " $(3) | grep -qE ": ($(5)): " || \
	  { echo "$(4): the first error is not of the check"; exit 1; }; \
	if grep "^ERROR " $(3) | grep -qvE ": ($(6)): "; then echo "$(4): errors of other checks"; exit 1; fi; \
	if [ -n "$(7)" ] && ! grep -q "Assertion failed in .*$(7)" $(3); then echo "$(4): $(7) did not fail"; exit 1; fi; \
	echo "$(4): $$(grep -c '^ERROR ' $(3)) errors shown, first: $$(grep -m1 '^ERROR ' $(3))"; \
	if [ -n "$(7)" ]; then echo "$(4): $$(grep -c 'Assertion failed in .*$(7)' $(3)) failures of $(7)"; fi
endef

# Checks of the wait alone, without the order of grants
WALKTURN_WAIT_CHECKS = walk bound|walk lanes|walk maps|walk cycles

unit-walkturn: $(WALKTURN_BENCH)
	$(call walkturn_pass,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED),$(WALKTURN_DIR)/xbar_2_3/run.log)

# Every PAGE_MAP stream without pauses instead idles up to 8 cycles after
# each grant (review row R2)
unit-walkturn-gaps: $(WALKTURN_BENCH)
	$(call walkturn_pass,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +map_gap=8,$(WALKTURN_DIR)/xbar_2_3/gaps.log)

# Lanes that read other banks back to back hold the stream bank's answers
# back at the answer arbitration, so that bank's loads come further apart
# than two cycles. A walk then waits 10 loads but up to 26 core cycles at
# seed 1, more than the 21 that two cycles a load and the operation in
# progress give. The specification's bound for held-back answers, eight
# cycles a load and eight for the operation in progress, is checked here.
unit-walkturn-answers: $(WALKTURN_BENCH)
	$(call walkturn_pass,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +case=answer_stall +load_cycles=8 +progress=8,$(WALKTURN_DIR)/xbar_2_3/answers.log)

# Every flop from a random value, then a reset of the specified length
unit-walkturn-reset: $(WALKTURN_BENCH)
	@for seed in $(WALKTURN_SEEDS); do \
	  log=$(WALKTURN_DIR)/xbar_2_3/reset_$$seed.log; \
	  start=$$(date +%s); \
	  timeout $(UNIT_SECONDS) $(WALKTURN_BENCH) +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; status=$$?; \
	  grep -E "^(WORST|CHECKED|ERROR|walkturn_tb:)|%Error: .*Assertion failed" $$log; \
	  echo "random start, seed $$seed: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  test $$status -eq 0 && test "$$(grep -E '^walkturn_tb: ' $$log | tail -1)" = "walkturn_tb: PASS" || exit 1; \
	  grep -qE "^CHECKED .* ([0-9]+) resets, turn state read after \1$$" $$log || \
	    { echo "seed $$seed: turn state not read after every reset"; exit 1; }; \
	done

# Release 2.1 has no walk turn, and its walks wait for the whole stream of
# the case of review row B4. With the order of grants left out, the bench
# must fail on the wait of the walks and on the order after a lost load.
unit-walkturn-2-1: $(WALKTURN_2_1_BENCH)
	$(call walkturn_fails,$(WALKTURN_2_1_BENCH),+verilator+seed+$(UNIT_SEED) +case=e1_stream +arbitration=0,$(WALKTURN_DIR)/xbar_2_1/run.log,xbar_2_1,$(WALKTURN_WAIT_CHECKS)|order,$(WALKTURN_WAIT_CHECKS)|order,)
	@grep -qE "^ERROR .*: walk bound: " $(WALKTURN_DIR)/xbar_2_1/run.log || { echo "xbar_2_1: no walk bound error"; exit 1; }

# The walk turn of release 2.2 gives loads to lanes by rank while no PAGE_MAP
# waits, so where a stream pauses lower lanes hold a higher one off (review
# row R2). With the order of grants left out, the bench must fail on the
# wait of the walks alone.
unit-walkturn-gaps-2-2: $(WALKTURN_2_2_BENCH)
	$(call walkturn_fails,$(WALKTURN_2_2_BENCH),+verilator+seed+$(UNIT_SEED) +map_gap=8 +arbitration=0,$(WALKTURN_DIR)/xbar_2_2/gaps.log,turn_2_2,$(WALKTURN_WAIT_CHECKS),$(WALKTURN_WAIT_CHECKS),)
	@grep -qE "^ERROR .*: walk bound: " $(WALKTURN_DIR)/xbar_2_2/gaps.log || { echo "turn_2_2: no walk bound error"; exit 1; }

# Limits one below those reached, which must each fail on their own check,
# turn state without reset, lanes by rank alone, and the crossbars of 2.1
# and 2.2 on the cases of review rows B4 and R2
unit-walkturn-bad: $(WALKTURN_BENCH) $(WALKTURN_NORESET_BENCH) $(WALKTURN_LOWEST_BENCH) unit-walkturn-2-1 \
                   unit-walkturn-gaps-2-2
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +walk_loads=9,$(WALKTURN_DIR)/xbar_2_3/walk_9.log,walk bound 9,walk bound|walk cycles,walk bound|walk cycles,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +other_lanes=3,$(WALKTURN_DIR)/xbar_2_3/lanes_3.log,other lanes 3,walk lanes,walk lanes,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +map_loads=4,$(WALKTURN_DIR)/xbar_2_3/maps_4.log,PAGE_MAPs 4,walk maps,walk maps,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +progress=0,$(WALKTURN_DIR)/xbar_2_3/progress_0.log,no cycle in progress,walk cycles,walk cycles,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +commit_lost=0,$(WALKTURN_DIR)/xbar_2_3/commit_0.log,COMMIT bound 0,commit bound,commit bound,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +apb_lost=0,$(WALKTURN_DIR)/xbar_2_3/apb_0.log,APB bound 0,APB bound,APB bound,)
	$(call walkturn_fails,$(WALKTURN_BENCH),+verilator+seed+$(UNIT_SEED) +map_lanes=0,$(WALKTURN_DIR)/xbar_2_3/map_0.log,PAGE_MAP bound 0,map bound,map bound,)
	$(call walkturn_fails,$(WALKTURN_NORESET_BENCH),+verilator+seed+$(UNIT_SEED) +verilator+rand+reset+2,$(WALKTURN_NORESET_DIR)/run.log,no_reset,reset,reset|handshake|arbitration|$(WALKTURN_WAIT_CHECKS)|order,a_lane_holds)
	$(call walkturn_fails,$(WALKTURN_LOWEST_BENCH),+verilator+seed+$(UNIT_SEED) +arbitration=0,$(WALKTURN_LOWEST_DIR)/run.log,lowest_lane,$(WALKTURN_WAIT_CHECKS),$(WALKTURN_WAIT_CHECKS),a_walk_bound)
	@echo "walkturn_tb failed every bad case as it must"

# ----------------------------------------------------------------------------
# Mutants of the arbitration
# ----------------------------------------------------------------------------
# Each mutant is a patch of the present crossbar in tests/cases, built with
# the crossbar's assertions left out. The first four survived the bench of
# the 2.2 walk turn, the others change the rotation pointer and the waiting
# lanes. Each must fail the bench on the check named for it.
WALKTURN_MUTANTS          = turn_before_commit turn_dropped_at_apb turn_without_load turn_to_next_lane
WALKTURN_ROTATION_MUTANTS = pointer_turn_only pointer_keeps_last waiting_keeps_grant waiting_at_load
WALKTURN_MUTANT_DIR       = $(WALKTURN_DIR)/mutants

.PRECIOUS: $(WALKTURN_MUTANT_DIR)/%/kvc_xbar.sv

$(WALKTURN_MUTANT_DIR)/%/kvc_xbar.sv: rtl/kvc_xbar.sv tests/cases/mutant_%.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- --output=- $< tests/cases/mutant_$*.patch > $@ || \
	  { echo "$*: tests/cases/mutant_$*.patch does not apply to $<"; rm -f $@; exit 1; }

$(WALKTURN_MUTANT_DIR)/%/obj/Vwalkturn_tb: $(WALKTURN_MUTANT_DIR)/%/kvc_xbar.sv $(WALKTURN_FILES)
	$(call walkturn_build,$(WALKTURN_MUTANT_DIR)/$*,$<,--no-assert)

# $(call walkturn_caught,MUTANTS)
# Passes only when the bench fails each mutant with an error of its check,
# and not in a crash, a time-out or a crossbar assertion
define walkturn_caught
	@for mutant in $(1); do \
	  case $$mutant in \
	    turn_before_commit)  check="commit bound";; \
	    turn_dropped_at_apb) check="order";; \
	    turn_without_load)   check="map bound";; \
	    waiting_keeps_grant) check="handshake";; \
	    *)                   check="arbitration";; \
	  esac; \
	  log=$(WALKTURN_MUTANT_DIR)/$$mutant/run.log; \
	  start=$$(date +%s); \
	  timeout $(UNIT_SECONDS) $(WALKTURN_MUTANT_DIR)/$$mutant/obj/Vwalkturn_tb +verilator+seed+$(UNIT_SEED) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$mutant: survived, log $$log"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$$mutant: time-out, log $$log"; exit 1; fi; \
	  if grep -q "Assertion failed in walkturn_tb\.u_xbar" $$log; then echo "$$mutant: a crossbar assertion ran, log $$log"; exit 1; fi; \
	  grep -q "^walkturn_tb: FAIL" $$log && grep -qE "^ERROR .*: $$check: " $$log || \
	    { echo "$$mutant: no error of the $$check check (exit $$status), log $$log"; exit 1; }; \
	  echo "$$mutant: caught by the $$check check after $$(( $$(date +%s) - start )) s ($$(grep '^ERRORS' $$log | sed 's/^ERRORS //; s/ of the / /; s/ check$$//' | paste -sd ',' - | sed 's/,/, /g'))"; \
	  echo "  $$(grep -m1 -E "^ERROR .*: $$check: " $$log)"; \
	done
endef

unit-walkturn-mutants: $(foreach mutant,$(WALKTURN_MUTANTS),$(WALKTURN_MUTANT_DIR)/$(mutant)/obj/Vwalkturn_tb)
	$(call walkturn_caught,$(WALKTURN_MUTANTS))
	@echo "walkturn_tb caught every mutant of the turn"

unit-walkturn-mutants-rotation: $(foreach mutant,$(WALKTURN_ROTATION_MUTANTS),$(WALKTURN_MUTANT_DIR)/$(mutant)/obj/Vwalkturn_tb)
	$(call walkturn_caught,$(WALKTURN_ROTATION_MUTANTS))
	@echo "walkturn_tb caught every mutant of the rotation"

# ----------------------------------------------------------------------------
# Residency access behind the walk turn of release 2.2
# ----------------------------------------------------------------------------
RESBOUND_2_2_DIR   = $(WALKTURN_DIR)/resbound_2_2
RESBOUND_2_2_BENCH = $(RESBOUND_2_2_DIR)/obj/Vresbound_tb

$(RESBOUND_2_2_BENCH): $(XBAR_2_2_RTL) $(RESBOUND_FILES)
	@mkdir -p $(RESBOUND_2_2_DIR)
	verilator $(RESBOUND_FLAGS) -Mdir $(RESBOUND_2_2_DIR)/obj \
	  $(patsubst rtl/kvc_xbar.sv,$(XBAR_2_2_RTL),$(RESBOUND_FILES)) \
	  > $(RESBOUND_2_2_DIR)/build.log 2>&1 || { tail -20 $(RESBOUND_2_2_DIR)/build.log; exit 1; }

unit-resbound-walkturn: $(RESBOUND_2_2_BENCH)
	@for period in $(RESBOUND_PERIODS); do \
	  log=$(RESBOUND_2_2_DIR)/run_$$period.log; \
	  timeout $(UNIT_SECONDS) $(RESBOUND_2_2_BENCH) +verilator+seed+$(UNIT_SEED) +period_ns=$$period > $$log 2>&1; status=$$?; \
	  grep -E "^(core period|WAIT|RATE|CHECKED|ERROR|UNIT)" $$log; \
	  echo "resbound_tb with the 2.2 walk turn at $$period ns: exit $$status, log $$log"; \
	  test $$status -eq 0 && test "$$(grep -E '^UNIT ' $$log | tail -1)" = "UNIT PASS" || exit 1; \
	done
