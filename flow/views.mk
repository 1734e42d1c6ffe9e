# ============================================================================
# views.mk: hand-off views of the routed block and their read-back
# ============================================================================

VIEWS_DIR       ?= $(BUILD)/views
VIEWS_PARENT_DIR ?= $(BUILD)/views_parent
VIEW_FINISH_DIR ?= $(FINISH_DIR)
VIEW_GDS_DIR    ?= $(GDS_DIR)
VIEW_CHAINS     ?= $(PLACE_DIR)/chains.txt
VIEW_MODES       = func shift capture bist
VIEW_CORNERS     = slow typical fast
VIEW_THREADS     = 4
VIEW_SDC_DIR    ?= constraints
VIEW_ENV         = $(FLOW_ENV) THREADS=$(VIEW_THREADS)
VIEW_INPUTS      = $(VIEW_FINISH_DIR)/$(TOP).odb $(VIEW_FINISH_DIR)/$(TOP).v $(VIEW_FINISH_DIR)/$(TOP).spef $(VIEW_GDS_DIR)/$(TOP).gds
VIEW_FILES       = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                   $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef $(VIEWS_DIR)/models.stamp \
                   $(VIEWS_DIR)/sdc.stamp $(VIEWS_DIR)/$(TOP)_chains.txt

# The kit has one set of extraction rules, so the max-RC and min-RC files
# are one extraction; the typical corner reads the max-RC one.
VIEW_RC_slow     = slow
VIEW_RC_typical  = slow
VIEW_RC_fast     = fast

# Shift clock and port budget of constraints/shift.sdc, and the file that
# gives the settle time of scan_en (one line: scan_en_settle_ns VALUE)
SHIFT_PERIOD_NS  = 10
SHIFT_BUDGET_PCT = 40
SCAN_EN_SETTLE  ?= flow/scan_en_settle.txt

.PHONY: views views-parent gate-results scan-en-settle scan-en-settle-bad

views: $(VIEWS_DIR)/views.stamp $(VIEWS_PARENT_DIR)/readback.txt
	$(MAKE) --no-print-directory stil
	$(MAKE) --no-print-directory stil-readback
views-parent: $(VIEWS_PARENT_DIR)/readback.txt

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics as the flow wrote them
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(TOP).gds: $(VIEW_GDS_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEW_FINISH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef: $(VIEW_FINISH_DIR)/$(TOP).spef
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract: pins on their layers, the keep-out left to the parent
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(TOP).lef: $(VIEW_FINISH_DIR)/$(TOP).odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(VIEW_ENV) DB=$(VIEW_FINISH_DIR)/$(TOP).odb OUT_DIR=$(VIEWS_DIR) \
	  $(PNR) -exit flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models: each mode at each corner in a session of its own
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/models.stamp: $(VIEW_INPUTS) flow/views.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(@D)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) CORNERS=$$corner MODE=$$mode MODE_SDC=$(VIEW_SDC_DIR)/$${mode}_1200.sdc \
	    DB=$(VIEW_FINISH_DIR)/$(TOP).odb SPEF=$(VIEW_FINISH_DIR)/$(TOP).spef OUT_DIR=$(VIEWS_DIR) \
	    $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/model_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib || { echo "no model $${mode} $$corner"; exit 1; }; \
	  printf "%-8s %-8s mean arrival %s\n" $$mode $$corner \
	    "$$(tr -s ' \n' ' ' < $(VIEWS_DIR)/arrival_$${mode}_$$corner.txt)"; \
	done; done
	touch $@

# ----------------------------------------------------------------------------
# Constraints for the parent, each mode at each corner, for both grades
# ----------------------------------------------------------------------------
# The models are written at the 1.2 GHz grade, and their arcs serve both.
# sdc/ holds the 1.2 GHz grade's constraints, which the read-back reads, and
# sdc_base/ the 1.0 GHz base grade's.
$(VIEWS_DIR)/sdc.stamp: $(VIEWS_DIR)/models.stamp flow/view_sdc.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/sdc_base
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  tclsh flow/view_sdc.tcl $$mode $(VIEW_SDC_DIR)/$${mode}_1200.sdc $(VIEWS_DIR)/arrival_$${mode}_$$corner.txt $$corner \
	    $(VIEWS_DIR)/sdc/$(TOP)_$${mode}_$$corner.sdc $(VIEWS_DIR)/sdc/$(TOP)_$${mode}_inside.sdc || exit 1; \
	  tclsh flow/view_sdc.tcl $$mode $(VIEW_SDC_DIR)/$$mode.sdc $(VIEWS_DIR)/arrival_$${mode}_$$corner.txt $$corner \
	    $(VIEWS_DIR)/sdc_base/$(TOP)_$${mode}_$$corner.sdc $(VIEWS_DIR)/sdc_base/$(TOP)_$${mode}_inside.sdc || exit 1; \
	done; done
	touch $@

# ----------------------------------------------------------------------------
# Scan chains traced in the netlist, checked against the stitch
# ----------------------------------------------------------------------------
$(PLACE_DIR)/chains.txt: $(SCAN_DIR)/stitched.odb ;

$(VIEWS_DIR)/$(TOP)_chains.txt: $(VIEWS_DIR)/$(TOP).v $(VIEW_CHAINS) scripts/chain_view.py \
                                scripts/scan_chains.py $(SCAN_EN_SETTLE)
	python3 scripts/chain_view.py --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --chains 16 \
	  --stitch $(VIEW_CHAINS) --period-ns $(SHIFT_PERIOD_NS) --budget-pct $(SHIFT_BUDGET_PCT) \
	  --settle $(SCAN_EN_SETTLE) --out $@

# The settle time of scan_en comes from the sign-off timing of shift mode.
# The file is committed; this renews it after a sign-off run, and the bad
# case must fail on a report without scan_en.
SHIFT_TIMING ?= $(BUILD)/signoff/$(TOP)_1200/timing/shift

scan-en-settle:
	python3 scripts/scan_en_settle.py --timing $(SHIFT_TIMING) --period $(SHIFT_PERIOD_NS) --out $(SCAN_EN_SETTLE)

scan-en-settle-bad:
	@rm -rf $(BUILD)/settle_bad; for corner in SS TT FF; do mkdir -p $(BUILD)/settle_bad/$$corner; \
	  grep -v "scan_en$$" $(SHIFT_TIMING)/$$corner/sta.tsv > $(BUILD)/settle_bad/$$corner/sta.tsv; done
	@if python3 scripts/scan_en_settle.py --timing $(BUILD)/settle_bad --out $(BUILD)/settle_bad/settle.txt; then \
	  echo "scan_en_settle.py passed a report without scan_en"; exit 1; \
	else echo "scan_en_settle.py failed on a report without scan_en, as it must"; fi

$(VIEWS_DIR)/views.stamp: $(VIEW_FILES)
	@ls -l $(VIEWS_DIR) $(VIEWS_DIR)/sdc $(VIEWS_DIR)/sdc_base | grep -v "\.log$$"
	touch $@

# ----------------------------------------------------------------------------
# Read-back: the model in an empty parent against the netlist alone
# ----------------------------------------------------------------------------
$(VIEWS_PARENT_DIR)/$(TOP)_parent.v: $(VIEWS_DIR)/$(TOP).v flow/parent_netlist.py
	@mkdir -p $(@D)
	python3 flow/parent_netlist.py --netlist $< --top $(TOP) --out $@

$(VIEWS_PARENT_DIR)/readback.txt: $(VIEWS_DIR)/views.stamp $(VIEWS_PARENT_DIR)/$(TOP)_parent.v \
                                  flow/parent_timing.tcl flow/parent_compare.py flow/pins.py
	@rm -f $(VIEWS_PARENT_DIR)/ports_*.tsv $(VIEWS_PARENT_DIR)/compare_*.tsv
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do for view in model flat; do \
	  $(VIEW_ENV) CORNERS=$$corner MODE=$$mode VIEW=$$view VIEWS_DIR=$(VIEWS_DIR) \
	    RC=$$(case $$corner in slow) echo $(VIEW_RC_slow);; fast) echo $(VIEW_RC_fast);; *) echo $(VIEW_RC_typical);; esac) \
	    PARENT_NETLIST=$(VIEWS_PARENT_DIR)/$(TOP)_parent.v REPORT=$(VIEWS_PARENT_DIR)/ports_$${view}_$${mode}_$$corner.tsv \
	    $(PNR) -exit flow/parent_timing.tcl > $(VIEWS_PARENT_DIR)/$${view}_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_PARENT_DIR)/$${view}_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(VIEWS_PARENT_DIR)/$${view}_$${mode}_$$corner.log; \
	done; done; done
	python3 flow/parent_compare.py --top $(TOP) --views $(VIEWS_DIR) --readback $(VIEWS_PARENT_DIR) \
	  --gds-source $(VIEW_GDS_DIR)/$(TOP).gds --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --out $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Gate-level results of the netlist for the run record
# ----------------------------------------------------------------------------
# The project's own netlist benches, run into this folder, and the lines
# of their logs that a run record quotes
GATE_DIR = $(VIEWS_PARENT_DIR)/gate

gate-results: $(VIEWS_DIR)/$(TOP).v
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@status=0; for target in scan-sim xcheck-sim bist-sim; do \
	  $(MAKE) --no-print-directory $$target NETLIST=$(VIEWS_DIR)/$(TOP).v NETSIM_DIR=$(GATE_DIR) \
	    CELL_MODELS=$(GATE_DIR)/cells.v CHAINS=$(VIEW_CHAINS) IDCODE_ARG="$(IDCODE_ARG)" \
	    > $(GATE_DIR)/make_$$target.log 2>&1 || status=1; \
	done; \
	python3 scripts/gate_results.py --dir $(GATE_DIR) --out $(VIEWS_PARENT_DIR)/gate_results.txt || status=1; \
	exit $$status
