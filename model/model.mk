# ============================================================================
# model.mk: Murphi checks of the page-migration protocol
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODELS        := kvc_messages kvc_pipeline
MODEL_THREADS := 8
MODEL_SECONDS := 300

.PHONY: model
model: $(addprefix model-,$(MODELS))

# A pass needs exit status 0 and the verifier's own "No error found" line, so
# a crash or a cut log fails too.
model-%: $(MODEL_DIR)/%.m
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
	  grep -A3 'error trace for\|violated' $(MODEL_BUILD)/$*.log | head -4; \
	  echo "MODEL $* FAIL: $$explored, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	else \
	  echo "MODEL $* PASS: $$explored ($$seconds s wall)"; \
	fi
