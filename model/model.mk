# ============================================================================
# model.mk: Murphi checks of the page-migration protocol
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODELS        := kvc_messages kvc_pipeline kvc_seqcache
MODEL_THREADS := 8
MODEL_SECONDS := 300

.PHONY: model model-seqcache-bad model-seqcache-wide
model: $(addprefix model-,$(MODELS))

# A pass needs exit status 0 and the verifier's own "No error found" line, so
# a crash or a cut log fails too. Variants made in the build folder run the
# same way.
define model_run
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	  --counterexample-trace full --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -pthread $(MODEL_BUILD)/$*.c -o $(MODEL_BUILD)/$*
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL $* FAIL: cut at $(MODEL_SECONDS) s, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for\|violated\|not hit' $(MODEL_BUILD)/$*.log | head -4; \
	  echo "MODEL $* FAIL: $$explored, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	else \
	  echo "MODEL $* PASS: $$explored ($$seconds s wall)"; \
	fi
endef

model-%: $(MODEL_DIR)/%.m
	$(model_run)

model-%: $(MODEL_BUILD)/%.m
	$(model_run)

# ----------------------------------------------------------------------------
# Sequence-table cache: seeded faults and a wider run
# ----------------------------------------------------------------------------
# Each seeded fault must stop the check at the property named beside it. A
# fault that passes, a time-out, a crash or another property fails here.
SEQCACHE_FAULTS := 1:stale 2:drain 3:answered 4:overflow 5:answered 6:answered

$(MODEL_BUILD)/kvc_seqcache_fault%.m: $(MODEL_DIR)/kvc_seqcache.m
	@mkdir -p $(@D)
	sed 's/^\(  FAULT *:\).*/\1 $*;/' $< > $@
	grep -q '^  FAULT *: $*;' $@

model-seqcache-bad: $(foreach case,$(SEQCACHE_FAULTS),$(MODEL_BUILD)/kvc_seqcache_fault$(firstword $(subst :, ,$(case))).m)
	@for case in $(SEQCACHE_FAULTS); do \
	  fault=$${case%%:*}; \
	  expect=$${case#*:}; \
	  name=kvc_seqcache_fault$$fault; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	    --counterexample-trace full --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m > /dev/null || exit 1; \
	  cc -std=c11 -O2 -mcx16 -pthread $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! echo "$$found" | grep -q "$$expect"; then \
	    echo "MODEL $$name FAIL: expected a stop at '$$expect', status $$status, '$$found'"; \
	    exit 1; \
	  fi; \
	  echo "MODEL $$name stopped as it must: $$found"; \
	done

# The same checks with five sequences in macro 0, which lengthens the chains
# of holding-register waits. It runs for about 25 minutes on four threads
# and is not part of make model.
$(MODEL_BUILD)/kvc_seqcache_wide.m: $(MODEL_DIR)/kvc_seqcache.m
	@mkdir -p $(@D)
	sed -e 's/^\(  SEQS *:\).*/\1 7;/' -e 's/^\(  FIRST_MACRO *:\).*/\1 5;/' \
	  -e 's/^\(  CTL_LIMIT *:\).*/\1 23;/' -e 's/^\(  DRAIN *:\).*/\1 8;/' $< > $@
	grep -q '^  FIRST_MACRO *: 5;' $@

model-kvc_seqcache_wide: MODEL_SECONDS := 2400

model-seqcache-wide: model-kvc_seqcache_wide
