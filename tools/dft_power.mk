# ============================================================================
# dft_power.mk: simulator runs that record the test's activity
# ============================================================================

POWER_DIR         ?= $(BUILD)/dft/power
POWER_SIM_THREADS  = 2
POWER_SIM          = timeout $(SIM_SECONDS) $(SIM) sim -nospecify --threads $(POWER_SIM_THREADS) \
                     --build-threads $(POWER_SIM_THREADS)
POWER_SDF          = $(BUILD)/dft/timed/$(TOP)_slow.sdf.gz

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# The shift bench fills every chain with its seeded random bits, so after
# the longest chain's length in shifts the flops hold load data only. The
# window starts 2 ns after that edge and is cut after whole cycles by the
# run's time limit, so the run ends by that limit and not by the bench
# (whose own shift check is scan-sim).
SHIFT_PERIOD_PS     = 10000
SHIFT_WINDOW_CYCLES = 158
SHIFT_SEED          = 1

$(POWER_DIR)/shift/shift.saif: $(POWER_DIR)/layout.stamp tests/scan_shift_tb.sv
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --chains $(CHAINS) --out $(@D)/chains.f > /dev/null
	@longest=$$(grep -oE "length_[0-9]+=[0-9]+" $(@D)/chains.f | cut -d= -f2 | sort -n | tail -1); \
	from=$$(( longest * $(SHIFT_PERIOD_PS) + 2000 )); \
	to=$$(( from + $(SHIFT_WINDOW_CYCLES) * $(SHIFT_PERIOD_PS) )); \
	echo "scan_shift_tb +seed=$(SHIFT_SEED): activity from $$from to $$to ps"; \
	start=$$(date +%s); \
	$(POWER_SIM) --top scan_shift_tb $(NETLIST_FILES) tests/scan_shift_tb.sv -f $(@D)/chains.f +seed=$(SHIFT_SEED) \
	  --activity $@.part --activity-scope scan_shift_tb.dut --activity-from $$from -timeout $$to \
	  --status $(@D)/status.txt --status-ended > $(@D)/sim.log 2>&1; \
	echo "scan_shift_tb: exit $$? after $$(( $$(date +%s) - start )) s, log $(@D)/sim.log"; \
	if grep -E "^(ERROR|FAIL|Error)" $(@D)/sim.log; then exit 1; fi; \
	grep -q "^timeout" $(@D)/status.txt || { echo "the run ended before its window:"; cat $(@D)/status.txt; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Capture windows
# ----------------------------------------------------------------------------
# A case WINDOW_zero or WINDOW_sdf runs the pattern bench on the window's
# vectors, records the activity from the window's start and stops at its
# end. The SDF case annotates the slow corner as the timed capture runs do.
# A window's line carries the digest of its vectors, so new vectors run it
# again.
POWER_SDF_SECONDS = 3600

$(POWER_DIR)/%/window.saif: $(POWER_DIR)/capture/windows.txt $(POWER_DIR)/layout.stamp $(POWER_DIR)/sdf.stamp \
                            tests/dft/pattern_tb.sv
	@mkdir -p $(@D)
	@name=$*; window=$${name%_*}; delays=$${name##*_}; \
	set -- $$(grep "^window $$window " $<); \
	test $$# -eq 7 || { echo "no window $$window in $<"; exit 1; }; \
	from=$$3; to=$$4; vectors=$$6; \
	echo "pattern_tb $$window ($$delays): activity from $$from to $$to ps"; \
	start=$$(date +%s); \
	if [ $$delays = sdf ]; then \
	  gzip -dc $(POWER_SDF) | timeout $(POWER_SDF_SECONDS) $(SIM) sim --threads $(POWER_SIM_THREADS) \
	    --build-threads $(POWER_SIM_THREADS) -neg_tchk -sdf_macro none -sdf_port_wires \
	    --top pattern_tb $(NETLIST_FILES) tests/dft/pattern_tb.sv +vectors=$$vectors \
	    -sdf max:pattern_tb.dut=/dev/stdin -tchk_report $(@D)/tchk.txt \
	    --activity $@.part --activity-scope pattern_tb.dut --activity-from $$from -timeout $$to \
	    --status $(@D)/status.txt --status-ended > $(@D)/sim.log 2>&1; \
	else \
	  $(POWER_SIM) --top pattern_tb $(NETLIST_FILES) tests/dft/pattern_tb.sv +vectors=$$vectors \
	    --activity $@.part --activity-scope pattern_tb.dut --activity-from $$from -timeout $$to \
	    --status $(@D)/status.txt --status-ended > $(@D)/sim.log 2>&1; \
	fi; \
	echo "pattern_tb $$window ($$delays): exit $$? after $$(( $$(date +%s) - start )) s, log $(@D)/sim.log"; \
	if grep -E "^(ERROR|FAIL|Error)" $(@D)/sim.log; then exit 1; fi; \
	grep -q "^timeout" $(@D)/status.txt || { echo "the run ended before its window:"; cat $(@D)/status.txt; exit 1; }
	mv $@.part $@
