# ===========================================================================
# eco.mk : release 1.5, a metal-only ECO on the 1 GHz top
# ===========================================================================

# Included by the top Makefile after the grade's include. The ECO's RTL,
# model and testbench changes stand as patches in this folder, applied to
# copies under FAST_ECO_SRC after every patch of the grade.

.PHONY: fast-eco-sources fast-eco-synth

FAST_ECO_NAME    := dawlish_top_fast_eco
FAST_ECO_DIR     := $(BUILD)/$(FAST_ECO_NAME)
FAST_ECO_SRC     := $(FAST_ECO_DIR)/src
FAST_ECO_PATCHES := $(FAST_PATCHES) $(sort $(wildcard fast/eco/*.patch))

$(FAST_ECO_SRC)/inputs.sha256: FORCE $(ECO_ORIGINALS) $(FAST_ECO_PATCHES)
	$(call content_stamp,$(ECO_ORIGINALS) $(FAST_ECO_PATCHES),patch -p1)

$(FAST_ECO_SRC)/applied: $(FAST_ECO_SRC)/inputs.sha256
	@echo "patches of $(FAST_ECO_NAME): $(FAST_ECO_PATCHES)"
	$(call patched_copy,$(FAST_ECO_SRC),$(FAST_ECO_PATCHES))

fast-eco-sources: $(FAST_ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The script, libraries and constraints of the 1 GHz top.
DESIGN_OF_$(FAST_ECO_NAME)      := $(TOP)
CONSTRAINTS_OF_$(FAST_ECO_NAME) := $(FAST_TOP)
CONSTRAINTS_MORE_$(FAST_ECO_NAME) := constraints/$(TOP).scan.sdc
RTL_FILES_$(FAST_ECO_NAME)      := $(addprefix $(FAST_ECO_SRC)/,$(RTL_FILES_$(TOP)))
BLACKBOXES_$(FAST_ECO_NAME)     := $(BLACKBOXES_$(TOP))
MACROS_$(FAST_ECO_NAME)         := $(MACROS_$(TOP))
CLOCKS_$(FAST_ECO_NAME)         := $(CLOCKS_$(TOP))

$(RTL_FILES_$(FAST_ECO_NAME)): $(FAST_ECO_SRC)/applied
	@test -f $@

$(eval $(call synthesis_rule,$(FAST_ECO_NAME)))

fast-eco-synth: $(call synth_netlist,$(FAST_ECO_NAME))
