# ===========================================================================
# fast.mk : release 1.3, the 1 GHz speed grade of both levels
# ===========================================================================

# Included by the top Makefile after the ECO's include. The grade's function
# is release 1.2's: the RTL, model and testbench with every patch in eco/,
# and then the grade's own patches in this folder, applied to copies under
# FAST_SRC. The frozen sources and release 1.2's copies stay as they are.

.PHONY: fast-sources fast-synth

FAST_PARTITION := dawlish_channel_fast
FAST_TOP       := dawlish_top_fast
FAST_LEVELS    := $(FAST_PARTITION) $(FAST_TOP)
FAST_DIR       := $(BUILD)/fast
FAST_SRC       := $(FAST_DIR)/src
FAST_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard fast/*.patch))

$(FAST_SRC)/inputs.sha256: FORCE $(ECO_ORIGINALS) $(FAST_PATCHES)
	$(call content_stamp,$(ECO_ORIGINALS) $(FAST_PATCHES),patch -p1)

$(FAST_SRC)/applied: $(FAST_SRC)/inputs.sha256
	@echo "patches of the 1 GHz grade: $(FAST_PATCHES)"
	@rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb
	@mkdir -p $(FAST_SRC)
	@cp -r rtl model tb $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

fast-sources: $(FAST_SRC)/applied
