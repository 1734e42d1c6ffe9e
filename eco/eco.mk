# ============================================================================
# eco.mk: release 1.1 as a functional ECO on the 1.0 layout
# ============================================================================

FECO_DIR     = $(BUILD)/feco
FECO_SRC     = $(FECO_DIR)/src
FECO_CONFIG  = signoff/$(TOP)_eco.toml
FECO_PATCHES = eco/rtl.patch eco/tb.patch
FECO_RTL     = $(addprefix $(FECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-bench

# ----------------------------------------------------------------------------
# Patched copies of the released RTL and testbench
# ----------------------------------------------------------------------------
# The copy is made again only when the released sources or a patch change.
$(FECO_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(FECO_PATCHES))

$(FECO_SRC)/patched.stamp: $(FECO_SRC)/inputs.stamp
	rm -rf $(FECO_SRC)/rtl $(FECO_SRC)/tb
	cp -r rtl tb $(FECO_SRC)/
	for patch in $(FECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(FECO_RTL): $(FECO_SRC)/patched.stamp

eco-src: $(FECO_SRC)/patched.stamp

eco-bench: eco-src
	signoff run $(FECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_eco.bench

include eco/feco.mk
