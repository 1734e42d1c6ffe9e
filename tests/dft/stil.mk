# ============================================================================
# stil.mk: STIL view of the scan patterns and its vectors
# ============================================================================

STIL_DIR      = $(BUILD)/dft/stil
STIL_FILE     = $(BUILD)/views/$(TOP).stil
STIL_GRADES   = 1200 1000
EXPANDED     ?= $(BUILD)/dft/patterns/expanded.txt
PATTERN_FILE ?= dft/patterns.pat
EXPAND_RULE  ?= patterns-expand

STIL_WRITE = python3 dft/stil.py --expanded $(EXPANDED) --chains $(CHAINS) --netlist $(NETLIST) \
  --constraints constraints --settle flow/scan_en_settle.txt $(if $(PATTERN_FILE),--patterns-file $(PATTERN_FILE))

.PHONY: stil stil-vectors stil-vectors-bad pattern-vectors pattern-vectors-bad pattern-netlist-bad pattern-chains-bad

# ----------------------------------------------------------------------------
# Hand-off view
# ----------------------------------------------------------------------------
# One file holds both timing sets: the patterns are written once and each
# grade has its own PatternExec and Timing block.
stil: $(EXPAND_RULE)
	@mkdir -p $(STIL_DIR)
	@start=$$(date +%s); $(STIL_WRITE) --out $(STIL_FILE) > $(STIL_DIR)/stil.log; status=$$?; \
	  cat $(STIL_DIR)/stil.log; echo "stil: exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# ----------------------------------------------------------------------------
# Read-back of the view, every pattern at both grades
# ----------------------------------------------------------------------------
stil-vectors: $(addprefix $(STIL_DIR)/readback/grade_,$(addsuffix .vec,$(STIL_GRADES)))

$(STIL_DIR)/readback/grade_%.vec: $(STIL_FILE) dft/stil_read.py
	@mkdir -p $(@D)
	python3 dft/stil_read.py --stil $< --exec grade_$* --out $@

$(STIL_FILE):
	@echo "no STIL view at $@: run make stil"; exit 1

# One expected unload bit of the first pattern after the flush is written
# with the wrong value, in a view of the flush and one pattern of each kind.
stil-vectors-bad:
	@mkdir -p $(STIL_DIR)/bad
	$(STIL_WRITE) --select each --flip first --out $(STIL_DIR)/bad/flipped.stil > $(STIL_DIR)/bad/flipped.log
	@cat $(STIL_DIR)/bad/flipped.log
	python3 dft/stil_read.py --stil $(STIL_DIR)/bad/flipped.stil --exec grade_1200 --out $(STIL_DIR)/bad/flipped.vec

# ----------------------------------------------------------------------------
# Committed patterns on the rebuilt netlist
# ----------------------------------------------------------------------------
# The expansion refuses a chain order other than the pattern file's, and
# the simulation sees any change that keeps the order's names.
PATTERN_PARTS ?= 2
PATTERN_GRADE ?= 1200

pattern-vectors: $(EXPAND_RULE)
	@mkdir -p $(STIL_DIR)/signoff
	@pids=""; for part in $$(seq $(PATTERN_PARTS)); do \
	  { $(STIL_WRITE) --select part:$$part/$(PATTERN_PARTS) --out $(STIL_DIR)/signoff/part_$$part.stil && \
	    python3 dft/stil_read.py --stil $(STIL_DIR)/signoff/part_$$part.stil --exec grade_$(PATTERN_GRADE) \
	      --out $(STIL_DIR)/signoff/part_$$part.vec; } > $(STIL_DIR)/signoff/part_$$part.read.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -hv "^  " $(STIL_DIR)/signoff/part_*.read.log; test $$failed -eq 0

# Two neighbouring flops of chain 0 trade places: the three scan inputs
# from the first flop to the flop after the second are rotated, so the
# chain runs X, B, A, Y where the chain file says X, A, B, Y.
SWAP_CHAIN    = 0
SWAP_POSITION = 240
SWAP_NETLIST  = $(STIL_DIR)/swap/$(TOP)_$(SWAP_CHAIN)_$(SWAP_POSITION).v
SWAP_SELECT   = first:20

pattern-vectors-bad: $(EXPAND_RULE)
	@mkdir -p $(STIL_DIR)/swap
	$(STIL_WRITE) --select $(SWAP_SELECT) --out $(STIL_DIR)/swap/patterns.stil
	python3 dft/stil_read.py --stil $(STIL_DIR)/swap/patterns.stil --exec grade_$(PATTERN_GRADE) \
	  --out $(STIL_DIR)/swap/patterns.vec

pattern-netlist-bad: $(SWAP_NETLIST)

$(SWAP_NETLIST): $(NETLIST) $(CHAINS)
	@mkdir -p $(@D)
	@awk '$$1 == "chain" { chain = $$2; position = 0 } \
	  $$1 == "flop" && chain == $(SWAP_CHAIN) { if (position >= $(SWAP_POSITION) && position < $(SWAP_POSITION) + 3) print $$2; position++ }' \
	  $(CHAINS) > $@.flops
	@awk 'BEGIN { while ((getline line < "$@.flops") > 0) wanted[line] = ++count } \
	  /^ [A-Za-z]/ { name = $$2; sub(/^\\/, "", name) } \
	  NR == FNR { if ((name in wanted) && match($$0, /\.SI\([^)]*\)/)) pin[wanted[name]] = substr($$0, RSTART, RLENGTH); next } \
	  (name in wanted) && match($$0, /\.SI\([^)]*\)/) { \
	    k = wanted[name]; $$0 = substr($$0, 1, RSTART - 1) pin[k == 1 ? 3 : k - 1] substr($$0, RSTART + RLENGTH); edits++ } \
	  { print } \
	  END { if (count != 3 || edits != 3) { print "swap: " edits " of 3 scan inputs changed" > "/dev/stderr"; exit 1 } }' \
	  $(NETLIST) $(NETLIST) > $@.part
	@mv $@.part $@
	@echo "netlist with chain $(SWAP_CHAIN) flops $(SWAP_POSITION) and $$(( $(SWAP_POSITION) + 1 )) swapped: $@"

# The same two flops swapped in a copy of the chain file: the writer must
# refuse it, because its chain sha differs from the pattern file's.
pattern-chains-bad: $(SWAP_NETLIST)
	@awk 'NR == FNR { order[++count] = $$1; next } \
	  $$1 == "flop" && $$2 == order[1] { held = $$0; next } \
	  { print } $$1 == "flop" && $$2 == order[2] { print held }' $(SWAP_NETLIST).flops $(CHAINS) > $(STIL_DIR)/swap/chains.txt
	@if $(subst --chains $(CHAINS),--chains $(STIL_DIR)/swap/chains.txt,$(STIL_WRITE)) --select flush \
	    --out $(STIL_DIR)/swap/chains.stil > $(STIL_DIR)/swap/chains.log 2>&1; then \
	  echo "stil.py accepted a chain file with two flops swapped"; exit 1; fi
	@grep "chain sha" $(STIL_DIR)/swap/chains.log || { echo "stil.py failed for another reason:"; \
	  cat $(STIL_DIR)/swap/chains.log; exit 1; }
	@echo "stil.py refused the chain file with two flops swapped, as it must"
