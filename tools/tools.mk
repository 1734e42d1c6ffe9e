# ============================================================================
# tools.mk: synthesis, equivalence and layout tool commands
# ============================================================================

SYNTH = gatesyn
EQUIV = eqcheck
PNR   = laypnr
SIM   = poppy

NLDM       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS    = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.stamp
	rm -rf $(BUILD)/synth/stages
	$(SYNTH) tools/synth.tcl build $(TOP) $(BUILD)/synth constraints/flow.sdc $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 tools/synth_paths.py --period 833 $(BUILD)/synth/paths.txt > $(BUILD)/synth/late_paths.txt
	@grep -E "FLOW-04[0-2]|PROOF-001" $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/cells.txt
	@head -12 $(BUILD)/synth/late_paths.txt

$(BUILD)/synth/split/modules.txt: $(BUILD)/synth/inputs.stamp
	$(SYNTH) tools/synth.tcl split $(TOP) $(BUILD)/synth/split constraints/flow.sdc $(RTL_FILES) \
	  > $(BUILD)/synth/split.log 2>&1 || { tail -20 $(BUILD)/synth/split.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the flow's last netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs are
# not compared and scan_en is held low.
EQUIV_DIR   = $(BUILD)/equivalence
EQUIV_WALL  = 3600

$(EQUIV_DIR)/equivalent.stamp: $(EQUIV_DIR)/inputs.stamp
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py --top $(TOP) --port scan_out $(FLOW_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/eqcheck/job.py --design design.json $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  --hold scan_en=0 --wall $(EQUIV_WALL) --threads $(THREADS) $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|not equivalent|differ" run.log | tail -5; exit $$status; }
	touch $@

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------
tools-check:
	@for tool in $(SYNTH) $(EQUIV) $(PNR) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version
	@$(EQUIV) --version
	@$(PNR) -version
	@$(SIM) --version

# ----------------------------------------------------------------------------
# Equivalence job against a broken netlist
# ----------------------------------------------------------------------------
# The same job must find a difference once the buffer at apb_pready has
# become an inverter; it passes only on the checker's verdict "not equivalent".
equivalence-bad: $(EQUIV_DIR)/equivalent.stamp
	rm -rf $(EQUIV_DIR)/bad
	mkdir -p $(EQUIV_DIR)/bad/in
	cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/bad/in/
	python3 tools/eqcheck/break_netlist.py --port apb_pready $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/bad/in/net.v
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/bad/job.yaml
	cd $$(realpath $(EQUIV_DIR)/bad) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict" run.log | tail -1; test $$status -eq 1; }

# ----------------------------------------------------------------------------
# Spare cells that the walk turn needs, bank by bank
# ----------------------------------------------------------------------------
# The 2.2 turn logic alone, mapped to the spare groups' types, sizes a fix
# at the bank registers. One bank's share of it is counted against the
# spares within reach of each bank in the placed layout (or the finished
# one, with SPARE_COUNT_STAGE=finish), with the setup slack of the bank
# register ends at both grades.
SPARE_COUNT_STAGE ?= place
SPARE_COUNT_DIR  = $(BUILD)/spare_count/$(SPARE_COUNT_STAGE)
SPARE_COUNT_SPEF = $(if $(filter finish,$(SPARE_COUNT_STAGE)),$(BUILD)/finish/$(TOP).spef)
SPARE_COUNT_IN   = $(SPARE_COUNT_DIR)/walk_turn_cells.txt $(SPARE_COUNT_DIR)/bank_slack_1200.txt \
                   $(SPARE_COUNT_DIR)/bank_slack_1000.txt
SPARE_COUNT      = python3 eco/spares_in_reach.py --def $(BUILD)/$(SPARE_COUNT_STAGE)/$(TOP).def \
                   --chains $(BUILD)/place/chains.txt \
                   --need $(SPARE_COUNT_DIR)/walk_turn_cells.txt \
                   --slack "1.2 GHz=$(SPARE_COUNT_DIR)/bank_slack_1200.txt" \
                   --slack "1.0 GHz=$(SPARE_COUNT_DIR)/bank_slack_1000.txt"

.PHONY: walk-turn-count walk-turn-count-bad

$(SPARE_COUNT_DIR)/walk_turn_cells.txt: rtl/kvc_pkg.sv eco/walk_turn_logic.sv tools/spare_count.tcl
	@mkdir -p $(@D)
	$(SYNTH) tools/spare_count.tcl walk_turn_logic $(@D) rtl/kvc_pkg.sv eco/walk_turn_logic.sv \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -oE "^ *[A-Za-z0-9]+_ASAP7_75t_R" $(@D)/walk_turn_logic.v | sort | uniq -c > $@

$(SPARE_COUNT_DIR)/bank_slack_%.txt: $(BUILD)/$(SPARE_COUNT_STAGE)/$(TOP).odb tools/bank_slack.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(FLOW_ENV) DB=$< SPEF=$(SPARE_COUNT_SPEF) MODE=func MODE_SDC=constraints/func$(if $(filter 1200,$*),_1200).sdc REPORT=$@ \
	  $(PNR) -exit tools/bank_slack.tcl > $(@D)/bank_slack_$*.log 2>&1 || { tail -20 $(@D)/bank_slack_$*.log; exit 1; }

walk-turn-count: $(SPARE_COUNT_IN)
	$(SPARE_COUNT)

# With four of the six groups near bank 7 taken out of the count, it must
# fail, and on bank 7's own share.
walk-turn-count-bad: $(SPARE_COUNT_IN)
	@if $(SPARE_COUNT) --edit tests/cases/spare_count_bank_short.edit > $(SPARE_COUNT_DIR)/bad_case.log 2>&1; then \
	  echo "spares_in_reach.py passed a bank with too few spares"; exit 1; \
	elif grep -q "^FAIL  bank 7:" $(SPARE_COUNT_DIR)/bad_case.log; then \
	  echo "spares_in_reach.py failed spare_count_bank_short.edit as it must:"; grep FAIL $(SPARE_COUNT_DIR)/bad_case.log; \
	else \
	  echo "spares_in_reach.py failed spare_count_bank_short.edit, but not on bank 7:"; tail -5 $(SPARE_COUNT_DIR)/bad_case.log; exit 1; \
	fi
