# ===========================================================================
# fast.mk : release 1.3, the 1 GHz speed grade of both levels
# ===========================================================================

# Included by the top Makefile after the ECO's include. The grade's function
# is release 1.2's: the RTL, model and testbench with every patch in eco/,
# and then the grade's own patches in this folder, applied to copies under
# FAST_SRC. The frozen sources and release 1.2's copies stay as they are.

.PHONY: fast-sources fast-synth fast-equivalence fast-check-area fast-area-fault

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

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script and cell libraries of release 1.2 at the grade's constraints.
# SLVT is left to the layout's repair, where it goes by slack: given to
# synthesis too, it cut no area that counts and left the estimate worse
# (runs/24_fast_synthesis.rst).
DESIGN_OF_$(FAST_PARTITION)       := $(PARTITION)
DESIGN_OF_$(FAST_TOP)             := $(TOP)
CONSTRAINTS_OF_$(FAST_PARTITION)  := $(FAST_PARTITION)
CONSTRAINTS_OF_$(FAST_TOP)        := $(FAST_TOP)
CONSTRAINTS_MORE_$(FAST_PARTITION) := constraints/$(PARTITION).scan.sdc
CONSTRAINTS_MORE_$(FAST_TOP)       := constraints/$(TOP).scan.sdc

RTL_FILES_$(FAST_PARTITION) := $(addprefix $(FAST_SRC)/,$(RTL_FILES_$(PARTITION)))
RTL_FILES_$(FAST_TOP)       := $(addprefix $(FAST_SRC)/,$(RTL_FILES_$(TOP)))

$(foreach level,$(FAST_LEVELS),$(eval BLACKBOXES_$(level) := $(BLACKBOXES_$(call design_of,$(level)))))
$(foreach level,$(FAST_LEVELS),$(eval MACROS_$(level) := $(MACROS_$(call design_of,$(level)))))
$(foreach level,$(FAST_LEVELS),$(eval CLOCKS_$(level) := $(CLOCKS_$(call design_of,$(level)))))

$(sort $(RTL_FILES_$(FAST_PARTITION)) $(RTL_FILES_$(FAST_TOP))): $(FAST_SRC)/applied
	@test -f $@

$(foreach level,$(FAST_LEVELS),$(eval $(call synthesis_rule,$(level))))

fast-synth: $(foreach level,$(FAST_LEVELS),$(call synth_netlist,$(level)))

# ---------------------------------------------------------------------------
# Equivalence of the synthesized netlists
# ---------------------------------------------------------------------------

$(foreach level,$(FAST_LEVELS),$(eval $(call equivalence_rule,$(level))))

fast-equivalence: $(foreach level,$(FAST_LEVELS),$(call equivalence_dir,$(level))/pass)

# ---------------------------------------------------------------------------
# Synthesized area against the fixed partition outline
# ---------------------------------------------------------------------------

# The grade keeps release 1.1's partition core of 343 rows by 60.912 um
# (5,641.1 um2), so its synthesized cells must start that core at 58 % +- 2
# points, between 3,159 and 3,385 um2.
FAST_CORE_UM2        := 5641.1
FAST_UTILIZATION_PCT := 56 60

define fast_area_check
awk -v core=$(FAST_CORE_UM2) -v low=$(word 1,$(FAST_UTILIZATION_PCT)) -v high=$(word 2,$(FAST_UTILIZATION_PCT)) \
  '$$1 == "area" { area = $$2 } \
   END { if (area == "") { print "FAIL fast_area no area line in $(1)"; exit 1 } \
         start = 100 * area / core; \
         verdict = (start >= low && start <= high) ? "PASS" : "FAIL"; \
         printf "%s fast_area synthesized %.1f um2 on a %.1f um2 core, %.1f %% against %s to %s %%\n", verdict, area, core, start, low, high; \
         exit verdict != "PASS" }' $(1)
endef

fast-check-area: $(call synth_netlist,$(FAST_PARTITION))
	@$(call fast_area_check,$(call synth_dir,$(FAST_PARTITION))/results.txt)

# The same check on two bad copies of the results: cells over the window,
# and no area line.
FAST_FAULT_DIR := $(BUILD)/checks_fast/fault

fast-area-fault: $(call synth_netlist,$(FAST_PARTITION))
	@mkdir -p $(FAST_FAULT_DIR)
	@sed 's/^area .*/area 3400.0/' $(call synth_dir,$(FAST_PARTITION))/results.txt > $(FAST_FAULT_DIR)/area_over.txt
	@grep -v '^area ' $(call synth_dir,$(FAST_PARTITION))/results.txt > $(FAST_FAULT_DIR)/area_missing.txt
	@! $(call fast_area_check,$(FAST_FAULT_DIR)/area_over.txt)
	@! $(call fast_area_check,$(FAST_FAULT_DIR)/area_missing.txt)
