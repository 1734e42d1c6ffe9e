# ============================================================================
# power.mk: power of the test and its static drop
# ============================================================================

POWER_DIR      ?= $(BUILD)/dft/power
POWER_THREADS   = 2
POWER_DEF       = $(BUILD)/finish/$(TOP).def
POWER_SPEF      = $(BUILD)/signoff/$(TOP)_1200/parasitics/TT.spef
POWER_REPORT    = $(BUILD)/signoff/$(TOP)_1200/report.json
POWER_WORKLOAD  = $(BUILD)/signoff/$(TOP)_1200/activity/activity.tcl
POWER_TOGGLES   = $(BUILD)/dft/grade/toggles.raw
POWER_CONFIG    = signoff/$(TOP).common.toml
POWER_CLOCKS    = core_clk apb_pclk tap_tck
POWER_CORE_NS   = 0.833

# Sign-off takes its power and drop at the typical corner, 0.7 V. The
# workload holds 2.4% at its own power, which is the specification's 3%
# at 1.25 times that power; a test case holds 3% at its own power.
POWER_SUPPLY         = 0.7
POWER_LIMIT          = 3.0
POWER_WORKLOAD_LIMIT = 2.4

POWER_ENV = env CORNERS=typical THREADS=$(POWER_THREADS) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) \
  PORT_SDC=constraints/environment.sdc SOURCES=$(POWER_DIR)/sources.txt SUPPLY_VOLTS=$(POWER_SUPPLY) \
  MIN_ANNOTATED_PCT=95 CLOCK_PORTS="$(POWER_CLOCKS)"
POWER_FLOW_INPUTS = flow/test_power.tcl flow/read_design.tcl flow/settings.tcl constraints/environment.sdc \
  $(POWER_DIR)/layout.stamp $(POWER_DIR)/sources.txt

.PHONY: test-power test-power-workload test-power-capture test-power-bad power-capture-zero power-capture-timed

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout, sign-off and grade outputs are read, never made here: they
# enter through content stamps, so that no rule of theirs is started and a
# missing file stops the rule that needs it.
POWER_LAYOUT_FILES  = $(NETLIST) $(CELL_MODELS) $(CHAINS) $(POWER_DEF) $(POWER_SPEF)
POWER_PATTERN_FILES = $(POWER_TOGGLES) $(EXPANDED) $(PATTERN_FILE)

$(POWER_DIR)/layout.stamp: FORCE
	$(call content_stamp,$(POWER_LAYOUT_FILES))

$(POWER_DIR)/signoff.stamp: FORCE
	$(call content_stamp,$(POWER_REPORT) $(POWER_WORKLOAD))

$(POWER_DIR)/patterns.stamp: FORCE
	$(call content_stamp,$(POWER_PATTERN_FILES))

$(POWER_DIR)/sdf.stamp: FORCE
	$(call content_stamp,$(POWER_SDF))

$(POWER_DIR)/sources.txt: $(POWER_CONFIG) scripts/test_power.py
	@mkdir -p $(@D)
	python3 scripts/test_power.py sources --config $(POWER_CONFIG) --out $@

# $(call power_case,CASE,ACTIVITY,PERIOD_NS[,CLOCK_PORTS])
define power_case
	@mkdir -p $(POWER_DIR)/$(1)
	@echo "test_power.tcl: $(1) from $(2)"
	@$(POWER_ENV) CASE=$(1) ACTIVITY=$(2) PERIOD_NS=$(3) OUT_DIR=$(POWER_DIR)/$(1) $(if $(4),CLOCK_PORTS="$(4)") \
	  /usr/bin/time -o $(POWER_DIR)/$(1)/time.txt -f "%e s %M kB" \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit flow/test_power.tcl \
	  > $(POWER_DIR)/$(1)/flow.log 2>&1; status=$$?; \
	  echo "test_power.tcl: $(1) exit $$status, $$(tail -1 $(POWER_DIR)/$(1)/time.txt), log $(POWER_DIR)/$(1)/flow.log"; \
	  grep -E "^(activity|grid): .*(annotated|found|fed)|^Error|Percentage drop" $(POWER_DIR)/$(1)/flow.log; \
	  test $$status -eq 0 && grep -q "^Percentage drop" $(POWER_DIR)/$(1)/flow.log
endef

# ----------------------------------------------------------------------------
# Workload, against sign-off's own figures
# ----------------------------------------------------------------------------
$(POWER_DIR)/workload/summary.txt: $(POWER_FLOW_INPUTS) $(POWER_DIR)/signoff.stamp
	$(call power_case,workload,$(POWER_WORKLOAD),$(POWER_CORE_NS))

test-power-workload: $(POWER_DIR)/workload/summary.txt $(POWER_DIR)/signoff.stamp
	python3 scripts/test_power.py compare --report $(POWER_REPORT) --supply $(POWER_SUPPLY) $(POWER_DIR)/workload

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# The mean of a load at the tester's 10 ns, and the same cycles counted at
# the core period: the energy of a cycle in which every chain moves one bit
# of random data, an early estimate of a random load's capture cycle.
# Activity lists are rewritten only when their content changes, so that
# a change of the script alone does not run the layout flows again.
$(POWER_DIR)/shift/activity.txt: $(POWER_DIR)/shift/shift.saif scripts/test_power.py
	python3 scripts/test_power.py activity --saif $< --scope scan_shift_tb.dut --window-period 10 \
	  --cycles $(SHIFT_WINDOW_CYCLES) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/shift_at_core/activity.txt: $(POWER_DIR)/shift/shift.saif scripts/test_power.py
	@mkdir -p $(@D)
	python3 scripts/test_power.py activity --saif $< --scope scan_shift_tb.dut --window-period 10 \
	  --cycles $(SHIFT_WINDOW_CYCLES) --period $(POWER_CORE_NS) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/shift/summary.txt: $(POWER_FLOW_INPUTS) $(POWER_DIR)/shift/activity.txt
	$(call power_case,shift,$(POWER_DIR)/shift/activity.txt,10)

$(POWER_DIR)/shift_at_core/summary.txt: $(POWER_FLOW_INPUTS) $(POWER_DIR)/shift_at_core/activity.txt
	$(call power_case,shift_at_core,$(POWER_DIR)/shift_at_core/activity.txt,$(POWER_CORE_NS))

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
# The zero-delay grade counts the toggles of every pattern's pulses. Its
# list of every pulse is read, because the table of launch and capture
# leaves out a macro pattern's first pulse, which starts an at-speed cycle
# as well. The pattern with the most toggles in a pulse of each kind and
# domain is written to vectors of its own (with the flush ahead of it) at
# both core periods. Every pulse of it is simulated without delays; the
# pulse that draws the most power at each period is simulated again with
# the slow corner's SDF. A window lasts one core period whatever the
# domain, so the APB and TCK pulses are counted at the core period too.
POWER_PERIODS_PS    = 833 1000
POWER_EXEC_833      = grade_1200
POWER_EXEC_1000     = grade_1000
POWER_CAPTURE_DIR   = $(POWER_DIR)/capture

# The lists are rewritten only when their content changes, so that a
# change of the scripts alone does not run every window again.
$(POWER_CAPTURE_DIR)/worst.txt: $(POWER_DIR)/patterns.stamp scripts/test_power.py
	@mkdir -p $(@D)
	python3 scripts/test_power.py worst --toggles $(POWER_TOGGLES) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_CAPTURE_DIR)/windows.txt: $(POWER_CAPTURE_DIR)/worst.txt $(POWER_DIR)/patterns.stamp dft/stil.py dft/stil_read.py
	@for number in $$(awk '/^pattern/ {print $$2}' $<); do \
	  $(STIL_WRITE) --select $$number --out $(@D)/p$$number.stil > $(@D)/p$$number.log || exit 1; \
	  for period in $(POWER_PERIODS_PS); do \
	    exec=$$(case $$period in 833) echo $(POWER_EXEC_833);; 1000) echo $(POWER_EXEC_1000);; esac); \
	    python3 dft/stil_read.py --stil $(@D)/p$$number.stil --exec $$exec --out $(@D)/p$${number}_$$period.vec \
	      >> $(@D)/p$$number.log || exit 1; \
	  done; \
	done
	python3 scripts/test_power.py windows --worst $< --vectors $(@D) --periods $(POWER_PERIODS_PS) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A capture case is named WINDOW_zero or WINDOW_sdf, its period in ps the
# last number of the window's name.
$(POWER_DIR)/%/activity.txt: $(POWER_DIR)/%/window.saif scripts/test_power.py
	@period=$$(echo $* | sed -E 's/.*_([0-9]+)_(zero|sdf)$$/\1/'); \
	python3 scripts/test_power.py activity --saif $< --scope pattern_tb.dut --cycles 1 \
	  --window-period $$(awk -v period=$$period "BEGIN {print period / 1000}") --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Only the pulsed domain's clock toggles in a capture window
$(POWER_DIR)/%/summary.txt: $(POWER_FLOW_INPUTS) $(POWER_DIR)/%/activity.txt
	$(call power_case,$*,$(POWER_DIR)/$*/activity.txt,$$(awk '/^period_ns/ {print $$2}' $(POWER_DIR)/$*/activity.txt),$$(echo $* | grep -oE "core_clk|apb_pclk|tap_tck"))

.PRECIOUS: $(POWER_DIR)/%/window.saif $(POWER_DIR)/%/activity.txt

POWER_WINDOWS = $(shell awk '/^window/ {print $$2}' $(POWER_CAPTURE_DIR)/windows.txt 2>/dev/null)
POWER_TIMED   = $(shell awk '{print $$1}' $(POWER_CAPTURE_DIR)/timed.txt 2>/dev/null)

# Simulations and layout flows two at a time on one thread each
test-power-capture: $(POWER_CAPTURE_DIR)/windows.txt
	$(MAKE) --no-print-directory power-capture-zero
	python3 scripts/test_power.py choose --windows $< --dir $(POWER_DIR) --out $(POWER_CAPTURE_DIR)/timed.txt
	$(MAKE) --no-print-directory power-capture-timed
	python3 scripts/test_power.py table --supply $(POWER_SUPPLY) --default-limit $(POWER_LIMIT) \
	  --out $(POWER_CAPTURE_DIR)/table.txt \
	  $$(awk '/^window/ {print "$(POWER_DIR)/" $$2 "_zero"}' $<) \
	  $$(awk '{print "$(POWER_DIR)/" $$1 "_sdf"}' $(POWER_CAPTURE_DIR)/timed.txt)

power-capture-zero:
	$(MAKE) --no-print-directory -j 2 POWER_SIM_THREADS=1 $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_zero/window.saif)
	$(MAKE) --no-print-directory -j 2 POWER_THREADS=1 $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_zero/summary.txt)

power-capture-timed:
	$(MAKE) --no-print-directory -j 2 POWER_SIM_THREADS=1 $(foreach window,$(POWER_TIMED),$(POWER_DIR)/$(window)_sdf/window.saif)
	$(MAKE) --no-print-directory -j 2 POWER_THREADS=1 $(foreach window,$(POWER_TIMED),$(POWER_DIR)/$(window)_sdf/summary.txt)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
POWER_CASES = workload shift shift_at_core

test-power: $(foreach case,$(POWER_CASES),$(POWER_DIR)/$(case)/summary.txt)
	python3 scripts/test_power.py table --supply $(POWER_SUPPLY) --default-limit $(POWER_LIMIT) \
	  --limit workload=$(POWER_WORKLOAD_LIMIT) --out $(POWER_DIR)/table.txt $(addprefix $(POWER_DIR)/,$(POWER_CASES))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# The workload at twice its power must fail the 3% limit, and an activity
# without core_clk must stop the flow before any power is reported.
test-power-bad: $(POWER_DIR)/workload/summary.txt $(POWER_DIR)/shift/activity.txt $(POWER_FLOW_INPUTS)
	@rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad
	python3 scripts/test_power.py scale --factor 2 --case workload_doubled --supply $(POWER_SUPPLY) \
	  $(POWER_DIR)/workload $(POWER_DIR)/bad/doubled
	@if python3 scripts/test_power.py table --supply $(POWER_SUPPLY) --default-limit $(POWER_LIMIT) \
	    --out $(POWER_DIR)/bad/table.txt $(POWER_DIR)/bad/doubled > $(POWER_DIR)/bad/table.log 2>&1; then \
	  echo "test_power.py passed a drop above $(POWER_LIMIT)%"; cat $(POWER_DIR)/bad/table.log; exit 1; fi
	@grep "^FAIL  workload_doubled:" $(POWER_DIR)/bad/table.log || \
	  { echo "test_power.py failed, but not on the doubled workload:"; cat $(POWER_DIR)/bad/table.log; exit 1; }
	grep -v "^net core_clk " $(POWER_DIR)/shift/activity.txt > $(POWER_DIR)/bad/no_clock.txt
	@$(POWER_ENV) CASE=no_clock ACTIVITY=$(POWER_DIR)/bad/no_clock.txt PERIOD_NS=10 OUT_DIR=$(POWER_DIR)/bad/no_clock \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit flow/test_power.tcl \
	  > $(POWER_DIR)/bad/no_clock.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "test_power.tcl ran on an activity without core_clk"; exit 1; fi; \
	grep "no activity on clock port core_clk" $(POWER_DIR)/bad/no_clock.log || \
	  { echo "test_power.tcl stopped (exit $$status), but not on the missing clock:"; tail -5 $(POWER_DIR)/bad/no_clock.log; exit 1; }
	@echo "test-power-bad: both bad cases failed as they must"
