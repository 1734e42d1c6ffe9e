# ============================================================================
# timed.mk: SDF and capture vectors for the timed runs
# ============================================================================

TIMED_DB          = $(BUILD)/finish/$(TOP).odb
TIMED_SPEF_DIR    = $(BUILD)/signoff/$(TOP)_1200/parasitics
TIMED_SPEF_slow   = $(TIMED_SPEF_DIR)/SS.spef
TIMED_SPEF_fast   = $(TIMED_SPEF_DIR)/FF.spef
TIMED_SDF_THREADS = 2
TIMED_MACROS      = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

.PHONY: sdf sdf-bad timed-vectors
.SECONDARY: $(foreach corner,slow fast,$(TIMED_DIR)/sdf_$(corner).stamp $(TIMED_DIR)/raw/$(TOP)_$(corner).sdf.gz)

sdf: $(TIMED_DIR)/$(TOP)_slow.sdf.gz $(TIMED_DIR)/$(TOP)_fast.sdf.gz

# ----------------------------------------------------------------------------
# Delays of each corner, written in a session of its own
# ----------------------------------------------------------------------------
# The layout and the sign-off parasitics are read as they stand and never
# rebuilt from here. The stamp follows their content, so a new layout
# gives new files.
$(TIMED_DIR)/sdf_%.stamp: FORCE
	$(call content_stamp,$(TIMED_DB) $(TIMED_SPEF_$*) flow/sdf.tcl $(FLOW_COMMON) constraints/environment.sdc)

$(TIMED_DIR)/raw/$(TOP)_%.sdf.gz: $(TIMED_DIR)/sdf_%.stamp
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	env TOP=$(TOP) THREADS=$(TIMED_SDF_THREADS) CORNERS=$* DB=$(TIMED_DB) SPEF=$(TIMED_SPEF_$*) SDF=$@ \
	  $(PNR) -exit flow/sdf.tcl > $(TIMED_DIR)/sdf_$*.log 2>&1 || { tail -20 $(TIMED_DIR)/sdf_$*.log; exit 1; }; \
	grep "^sdf " $(TIMED_DIR)/sdf_$*.log; echo "$* corner written in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Files for the netlist runs
# ----------------------------------------------------------------------------
# The macros stay untimed, because their models have no delays and their
# Liberty is typical only. The counts file lists every entry left out.
# Each file is kept compressed (about 29 MB against 170 MB).
$(TIMED_DIR)/$(TOP)_%.sdf.gz: $(TIMED_DIR)/raw/$(TOP)_%.sdf.gz tests/dft/timed_sdf.py $(CELL_MODELS)
	python3 tests/dft/timed_sdf.py --sdf $< --models $(CELL_MODELS) --out $@ $(addprefix --macro ,$(TIMED_MACROS)) \
	  > $(TIMED_DIR)/$(TOP)_$*.counts
	@cat $(TIMED_DIR)/$(TOP)_$*.counts

# The models with the specify block of one scan flop taken out must be
# refused, since the file times that cell.
sdf-bad: $(TIMED_DIR)/raw/$(TOP)_slow.sdf.gz $(CELL_MODELS)
	@mkdir -p $(TIMED_DIR)/bad
	@awk '/^module SDFHx1_ASAP7_75t_R / {cell = 1} cell && /^\tspecify/ {skip = 1} !skip {print} \
	  skip && /^\tendspecify/ {skip = 0; cell = 0}' $(CELL_MODELS) > $(TIMED_DIR)/bad/cells.v
	@if python3 tests/dft/timed_sdf.py --sdf $< --models $(TIMED_DIR)/bad/cells.v --out $(TIMED_DIR)/bad/refused.sdf.gz \
	    $(addprefix --macro ,$(TIMED_MACROS)) > $(TIMED_DIR)/bad/sdf.log 2>&1; then \
	  echo "timed_sdf.py took models without the flop's specify block"; exit 1; fi
	@grep "no specify block" $(TIMED_DIR)/bad/sdf.log | grep -q "SDFHx1_ASAP7_75t_R" || \
	  { cat $(TIMED_DIR)/bad/sdf.log; echo "timed_sdf.py failed, but not on the missing specify block"; exit 1; }
	@rm -f $(TIMED_DIR)/bad/cells.v $(TIMED_DIR)/bad/refused.sdf.gz
	@echo "timed_sdf.py refuses models without the specify block of SDFHx1_ASAP7_75t_R, as it must"

# ----------------------------------------------------------------------------
# Capture vectors
# ----------------------------------------------------------------------------
# The flush, the first pattern of every kind and domain, and more at-speed
# patterns: the first three transition patterns and the last one, and the
# last macro pattern, so that the top-off patterns at the end of the set are
# timed as well as the random loads. They are written as STIL and read back
# into the bench's vectors for each grade's timing set. The faster grade's
# vectors serve the fast corner too (833-fast).
timed_numbers      = $(shell awk '$$1 == "pattern" && $$3 == "$(1)" {print $$2}' $(EXPANDED) | $(2) | paste -sd, -)
TIMED_SELECT      ?= each,$(call timed_numbers,transition,head -3),$(call timed_numbers,transition,tail -1),$(call timed_numbers,macro,tail -1)

timed-vectors: $(foreach run,833 1000 833-fast,$(TIMED_CAPTURE_DIR)/grade_$(run).vec)

$(TIMED_CAPTURE_DIR)/patterns.stil: $(EXPAND_RULE) $(EXPANDED) dft/stil.py tests/dft/timed.mk
	@mkdir -p $(@D)
	$(STIL_WRITE) --select $(TIMED_SELECT) --out $@ > $(TIMED_CAPTURE_DIR)/stil.log
	@cat $(TIMED_CAPTURE_DIR)/stil.log

$(TIMED_CAPTURE_DIR)/grade_%.vec: $(TIMED_CAPTURE_DIR)/patterns.stil dft/stil_read.py
	python3 dft/stil_read.py --stil $< --exec grade_$(if $(filter 833,$(firstword $(subst -, ,$*))),1200,1000) --out $@

# ----------------------------------------------------------------------------
# Files for the failing cases
# ----------------------------------------------------------------------------
# The scan input of the fifth flop of chain 0 is made late by 9.895 ns, so
# that in the shift at the slow corner its data lands 13 ps before the
# flop's next clock edge, inside the setup limit. Another layout may need
# another value.
TIMED_LATE_PIN = u_pfq.g_entry[43].stored[39]$$_DFF_P_/SI
TIMED_LATE_PS  = 9895

$(TIMED_DIR)/$(TOP)_late.sdf.gz: $(TIMED_DIR)/raw/$(TOP)_slow.sdf.gz tests/dft/timed_sdf.py $(CELL_MODELS)
	python3 tests/dft/timed_sdf.py --sdf $< --models $(CELL_MODELS) --out $@ $(addprefix --macro ,$(TIMED_MACROS)) \
	  --late '$(TIMED_LATE_PIN)' $(TIMED_LATE_PS) > $(TIMED_DIR)/$(TOP)_late.counts

# One scan flop's cell is named after no instance of the netlist
$(TIMED_DIR)/$(TOP)_renamed.sdf.gz: $(TIMED_DIR)/$(TOP)_slow.sdf.gz
	gzip -dc $< | awk '!done && /\(INSTANCE .*\$$_DFF/ {sub(/\(INSTANCE /, "(INSTANCE renamed_"); done = 1} {print}' | gzip -1 > $@
	cp $(TIMED_DIR)/$(TOP)_slow.counts $(TIMED_DIR)/$(TOP)_renamed.counts
