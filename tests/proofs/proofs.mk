# ============================================================================
# proofs.mk: mutant equivalence and victim line proofs
# ============================================================================

# The proof scripts name this folder, so it does not follow BUILD
PROOF_DIR     := build/proofs
PROOF_SRC     := tests/proofs
PROOF_SECONDS ?= 600

.PHONY: proof-mutant proof-mutant-bad proof-join proof-join-bad

$(PROOF_DIR)/kvc_apb_mutant.sv: rtl/kvc_apb.sv $(PROOF_SRC)/make_variant.py
	@mkdir -p $(@D)
	python3 $(PROOF_SRC)/make_variant.py apb_mutant $< $@

$(PROOF_DIR)/kvc_seqtab_bad.sv: rtl/kvc_seqtab.sv $(PROOF_SRC)/make_variant.py
	@mkdir -p $(@D)
	python3 $(PROOF_SRC)/make_variant.py seqtab_bad $< $@

$(PROOF_DIR)/kvc_seqtab_ready_late.sv: rtl/kvc_seqtab.sv $(PROOF_SRC)/make_variant.py
	@mkdir -p $(@D)
	python3 $(PROOF_SRC)/make_variant.py seqtab_ready_late $< $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Both parts must pass: the table request is taken whenever it is offered,
# and in every such state and every core reset the mutant steps exactly as
# the original does.
proof-mutant: $(PROOF_DIR)/kvc_apb_mutant.sv
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/offer $(PROOF_SRC)/table_request.sby offer \
	  > $(PROOF_DIR)/offer.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/offer.log; then \
	  tail -5 $(PROOF_DIR)/offer.log; echo "PROOF offer FAIL: exit $$status, see $(PROOF_DIR)/offer.log"; exit 1; fi; \
	echo "PROOF offer PASS: $$(grep -o 'Proved output 0 in frame [0-9]*' $(PROOF_DIR)/offer.log | tail -1), $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) yosys -q -l $(PROOF_DIR)/step.log -s $(PROOF_SRC)/apb_step.ys \
	  > /dev/null 2>&1; status=$$?; \
	passes=$$(grep -c 'SAT proof finished - no model found: SUCCESS!' $(PROOF_DIR)/step.log); \
	if [ $$status -ne 0 ] || [ $$passes -ne 3 ]; then \
	  echo "PROOF step FAIL: exit $$status, $$passes of 3 cases proved, see $(PROOF_DIR)/step.log"; exit 1; fi; \
	echo "PROOF step PASS: outputs and next state equal in 3 of 3 cases, $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each part must fail: on a sequence table whose ready also waits for the
# count-down buffer, and on the step without the offer rule, where the only
# difference is a request offered and refused.
proof-mutant-bad: $(PROOF_DIR)/kvc_apb_mutant.sv $(PROOF_DIR)/kvc_seqtab_bad.sv
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/offer_bad $(PROOF_SRC)/table_request.sby offer_bad \
	  > $(PROOF_DIR)/offer_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/offer_bad.log \
	   || ! grep -q 'failed assertion dholak_kvc\.' $(PROOF_DIR)/offer_bad.log; then \
	  tail -5 $(PROOF_DIR)/offer_bad.log; echo "PROOF offer_bad: no counterexample, exit $$status, see $(PROOF_DIR)/offer_bad.log"; exit 1; fi; \
	echo "PROOF offer_bad FAIL as it must: assertion fails at $$(grep -o 'step [0-9]*' $(PROOF_DIR)/offer_bad.log | tail -1), $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) yosys -q -l $(PROOF_DIR)/step_bad.log \
	  -p 'script $(PROOF_SRC)/apb_step.ys build:prove; sat -prove trigger 0 -set-def-inputs -show in_seq_req_valid.q,in_seq_req_ready,in_core_rst miter' \
	  > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'SAT proof finished - model found: FAIL!' $(PROOF_DIR)/step_bad.log \
	   || ! grep -Eq '^ +\\in_seq_req_valid\.q +1 ' $(PROOF_DIR)/step_bad.log \
	   || ! grep -Eq '^ +\\in_seq_req_ready +0 ' $(PROOF_DIR)/step_bad.log; then \
	  echo "PROOF step_bad: no counterexample with a refused request, exit $$status, see $(PROOF_DIR)/step_bad.log"; exit 1; fi; \
	echo "PROOF step_bad FAIL as it must: counterexample with seq_req_valid 1 and seq_req_ready 0, $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Last count-down slot
# ----------------------------------------------------------------------------
# No count-down joins the last buffer slot in any cycle after the first
# reset, so the mutant that drops that join steps as the original does.
proof-join:
	@mkdir -p $(PROOF_DIR)
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/join $(PROOF_SRC)/last_slot.sby join \
	  > $(PROOF_DIR)/join.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/join.log; then \
	  tail -5 $(PROOF_DIR)/join.log; echo "PROOF join FAIL: exit $$status, see $(PROOF_DIR)/join.log"; exit 1; fi; \
	echo "PROOF join PASS: $$(grep -o 'Proved output 0 in frame [0-9]*' $(PROOF_DIR)/join.log | tail -1), $$(( $$(date +%s) - start )) s"

# With ready taken from the last slot as it is, a count-down arrives while
# that slot is taken and joins it, and the proof must find that trace.
proof-join-bad: $(PROOF_DIR)/kvc_seqtab_ready_late.sv
	@start=$$(date +%s); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/join_bad $(PROOF_SRC)/last_slot.sby join_bad \
	  > $(PROOF_DIR)/join_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/join_bad.log \
	   || ! grep -q 'failed assertion kvc_seqtab\.' $(PROOF_DIR)/join_bad.log; then \
	  tail -5 $(PROOF_DIR)/join_bad.log; echo "PROOF join_bad: no counterexample, exit $$status, see $(PROOF_DIR)/join_bad.log"; exit 1; fi; \
	echo "PROOF join_bad FAIL as it must: assertion fails at $$(grep -o 'step [0-9]*' $(PROOF_DIR)/join_bad.log | tail -1), $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Victim line
# ----------------------------------------------------------------------------
# Every fill of the sequence-table cache finds a victim, with at least four
# candidates, and at least six while the count-down buffer is empty, from any
# power-up value of the registers without reset. The cover shows a fill into
# a full cache while the empty head slot's number equals the tag of a line
# that stays a candidate.
#
# The proof script takes the folder of the 2.2 table from the environment,
# so the victim proofs follow BUILD.
VICTIM_DIR     := $(BUILD)/proofs/victim
VICTIM_SECONDS ?= 60

.PHONY: proof-victim proof-victim-bad

$(VICTIM_DIR)/kvc_seqtab_2_2.sv: rtl/kvc_seqtab.sv $(PROOF_SRC)/make_variant.py
	@mkdir -p $(@D)
	python3 $(PROOF_SRC)/make_variant.py seqtab_2_2 $< $@

proof-victim:
	@mkdir -p $(VICTIM_DIR)
	@for task in prove margin4 empty6; do \
	  start=$$(date +%s); \
	  timeout $(VICTIM_SECONDS) sby -j 2 -f -d $(VICTIM_DIR)/$$task $(PROOF_SRC)/victim.sby $$task \
	    > $(VICTIM_DIR)/$$task.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(VICTIM_DIR)/$$task.log \
	     || ! grep -q 'successful proof by k-induction' $(VICTIM_DIR)/$$task.log; then \
	    tail -5 $(VICTIM_DIR)/$$task.log; echo "PROOF victim $$task FAIL: exit $$status, see $(VICTIM_DIR)/$$task.log"; exit 1; fi; \
	  echo "PROOF victim $$task PASS: k-induction, $$(( $$(date +%s) - start )) s"; \
	done
	@start=$$(date +%s); \
	timeout $(VICTIM_SECONDS) sby -j 2 -f -d $(VICTIM_DIR)/cover $(PROOF_SRC)/victim.sby cover \
	  > $(VICTIM_DIR)/cover.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(VICTIM_DIR)/cover.log \
	   || ! grep -q ' reached cover statement kvc_seqtab\.' $(VICTIM_DIR)/cover.log; then \
	  tail -5 $(VICTIM_DIR)/cover.log; echo "PROOF victim cover FAIL: not reached, exit $$status, see $(VICTIM_DIR)/cover.log"; exit 1; fi; \
	echo "PROOF victim cover PASS: reached at $$(grep -o 'step [0-9]*' $(VICTIM_DIR)/cover.log | tail -1), $$(( $$(date +%s) - start )) s"

# Five candidates are not always left, since the two lookups, the two
# execute lines and the next count-down can take out four lines at once. The
# table of release 2.2 compared the stale number of its empty head slot with
# every tag, so with the buffer empty it can leave five candidates where the
# present table leaves six. It differs from the present table in that compare
# alone.
proof-victim-bad: $(VICTIM_DIR)/kvc_seqtab_2_2.sv
	@mkdir -p $(VICTIM_DIR)
	@for task in margin5 empty6_2_2; do \
	  start=$$(date +%s); \
	  VICTIM_DIR=$(VICTIM_DIR) timeout $(VICTIM_SECONDS) sby -j 2 -f -d $(VICTIM_DIR)/$$task $(PROOF_SRC)/victim.sby $$task \
	    > $(VICTIM_DIR)/$$task.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(VICTIM_DIR)/$$task.log \
	     || ! grep -q 'failed assertion kvc_seqtab\.' $(VICTIM_DIR)/$$task.log \
	     || [ ! -s $(VICTIM_DIR)/$$task/engine_0/trace.vcd ]; then \
	    tail -5 $(VICTIM_DIR)/$$task.log; echo "PROOF victim $$task: no counterexample, exit $$status, see $(VICTIM_DIR)/$$task.log"; exit 1; fi; \
	  echo "PROOF victim $$task FAIL as it must: assertion fails at $$(grep -o 'step [0-9]*' $(VICTIM_DIR)/$$task.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	done
