# ============================================================================
# bench_cases.mk: bist run on the RTL and on the 2.3 faults
# ============================================================================

# The bist run of the top-level bench in four states, on the RTL and on
# copies that each carry one fault of release 2.3 mended in revision 6. The
# run on the RTL passes when the simulator exits 0 with BENCH PASS. A copy
# passes only when the bench ends with its FAIL verdict, the check that the
# fault breaks is among the failures and every other failure is one that
# the same fault causes. A build error, a crash, a timeout or the watchdog
# never counts as the expected failure.
BENCH_CASE_DIR     = $(BUILD)/tbh
BENCH_CASE_PERIOD ?= 0.833

# $(call bench_case_run,SOURCE_FOLDER,LOG)
bench_case_run = timeout $(SIM_SECONDS) $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps --top kvc_tb $(call four_state_files,$(1)) +test=bist +seed=1 +period_ns=$(BENCH_CASE_PERIOD) > $(2) 2>&1

# $(call bench_case_fails,NAME,PATCH,CHECK,OTHER_FAILURES)
# CHECK is the message of the check that must fail, OTHER_FAILURES the grep
# options (-e PATTERN ...) of the failures allowed beside it.
define bench_case_fails
	@rm -rf $(BENCH_CASE_DIR)/src_$(1) && mkdir -p $(BENCH_CASE_DIR)/src_$(1)
	@cp -r rtl tb $(BENCH_CASE_DIR)/src_$(1)/
	@patch -s -d $(BENCH_CASE_DIR)/src_$(1) -p1 < tests/cases/$(2)
	@log=$(BENCH_CASE_DIR)/$(1)_$(BENCH_CASE_PERIOD).log; start=$$(date +%s); \
	  $(call bench_case_run,$(BENCH_CASE_DIR)/src_$(1),$$log); status=$$?; \
	  echo "$(1): bist run at $(BENCH_CASE_PERIOD) ns, exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH FAIL [0-9]* checks failed" $$log || grep -q "watchdog" $$log; then \
	    grep -E "^BENCH" $$log; echo "$(1): the run ended without the bench's FAIL verdict"; exit 1; fi; \
	  if ! grep "^BENCH FAIL at" $$log | grep -q "$(3)"; then \
	    grep "^BENCH FAIL" $$log; echo "$(1): the bench failed, but not on: $(3)"; exit 1; fi; \
	  others=$$(grep "^BENCH FAIL at" $$log | grep -v -e "$(3)" $(4)); \
	  if [ -n "$$others" ]; then echo "$$others"; echo "$(1): other checks failed as well"; exit 1; fi; \
	  grep "^BENCH FAIL" $$log; echo "$(1): the bench fails on its check, as it must"
endef

.PHONY: bench-bist-run bench-bist-status-2-3 bench-issue-offer-2-3 bench-cases-2-3

bench-bist-run: $(BUILD)/netsim/cells.v
	@mkdir -p $(BENCH_CASE_DIR)
	@log=$(BENCH_CASE_DIR)/rtl_$(BENCH_CASE_PERIOD).log; start=$$(date +%s); \
	  $(call bench_case_run,.,$$log); status=$$?; \
	  grep -E "^BENCH|offer through BIST|status scan" $$log; \
	  echo "rtl: bist run at $(BENCH_CASE_PERIOD) ns, exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $$log

# Status cleared by the core reset: a capture in the two TCK edges after the
# reset reads done with pass 0
bench-bist-status-2-3: $(BUILD)/netsim/cells.v
	$(call bench_case_fails,bist_status,bist_status_release_2_3.patch,status scan: BIST register read h[0-9a-fA-F]* at a Capture-DR,)

# Output stage cleared by the engine reset at the end of a run: the offer
# falls, and the handshake check of every cycle and the later take fail too
bench-issue-offer-2-3: $(BUILD)/netsim/cells.v
	$(call bench_case_fails,issue_offer,issue_offer_release_2_3.patch,offer through BIST: desc_valid fell,-e "offer through BIST: " -e "desc_valid fell before the descriptor was taken in a BIST run")

bench-cases-2-3:
	@failed=""; \
	for target in bench-bist-status-2-3 bench-issue-offer-2-3; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "failing cases not seen to fail:$$failed"; exit 1; }
