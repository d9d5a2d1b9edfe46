# ===========================================================================
# handoff.mk : views for chip integration, each read back
# ===========================================================================

.PHONY: handoff handoff-fault

HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

handoff_lib = $(HANDOFF_DIR)/$(PARTITION)_$(1)_$(2).lib
handoff_sdc = $(HANDOFF_DIR)/$(1).$(2).sdc

HANDOFF_LEF      := $(HANDOFF_DIR)/$(PARTITION).lef
HANDOFF_TOP_LEF  := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(mode),$(corner))))
HANDOFF_GDS      := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).gds)
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).v)
HANDOFF_SPEF     := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).spef)
HANDOFF_SDC      := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
HANDOFF_LANES    := $(HANDOFF_DIR)/forwarded_clocks.rpt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

SRAM_LEF := $(PLATFORM)/lef/$(MACROS_$(TOP)).lef

# Where each level's views come from. Release 1.2's hand-off takes the top's
# from the ECO's folder (eco/eco.mk) and the partition's as they stand; the
# 1 GHz grade's (fast/fast.mk) takes both levels from the grade's folders,
# with the grade's constraints and the SLVT cells' abstracts.
HANDOFF_TOP_DIR   ?= $(BUILD)/$(TOP)
HANDOFF_TOP_SPEF  ?= $(call extracted_spef,$(TOP))
HANDOFF_PARTITION ?= $(PARTITION)
HANDOFF_KIT_LEFS  ?= $(KIT_LEFS)
HANDOFF_RELEASE   ?=
handoff_source     = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(HANDOFF_PARTITION))
handoff_spef       = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_SPEF),$(call extracted_spef,$(HANDOFF_PARTITION)))
handoff_constraints = $(or $(HANDOFF_CONSTRAINTS_$(1)),$(1))

# The top is read as its own flow reads it, with the hand-off abstract.
HANDOFF_LEFS_$(PARTITION) := $(HANDOFF_KIT_LEFS)
HANDOFF_LEFS_$(TOP)       := $(HANDOFF_KIT_LEFS) $(SRAM_LEF) $(HANDOFF_LEF)

# Copies of the flow's views
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_LEF),$(call partition_lef,$(HANDOFF_PARTITION))))
$(eval $(call handoff_copy,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP_DIR)/$(TOP).lef))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).gds,$(call handoff_source,$(level))/$(level).gds)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).v,$(call handoff_source,$(level))/final.v)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(call handoff_lib,$(mode),$(corner)),$(call partition_view,$(mode),$(corner),$(HANDOFF_PARTITION))))))

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Each level's SPEF is the layout's extraction by OpenROAD, as sign-off
# extracts it (layout.mk).
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).spef,$(call handoff_spef,$(level)))))

# ---------------------------------------------------------------------------
# Level sessions
# ---------------------------------------------------------------------------

# A session reads one level from the given views, prints a READ line for
# each, and fails on any view that is missing or unreadable. The log stays
# when it fails, and a pass file records that it passed.
handoff_level_libs = $(call corner_liberty,$(3)) $(if $(filter $(TOP),$(1)),$(call MACRO_LIBERTY,$(TOP)) $(call handoff_lib,$(2),$(3)))

define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(4): $(1), $(2) mode, $(3)"
	@SESSION=$(4) \
	LEVEL=$(1) \
	PARTITION=$(PARTITION) \
	LEFS='$(HANDOFF_LEFS_$(1))' \
	LIBERTY='$(call handoff_level_libs,$(1),$(2),$(3))' \
	NETLIST=$(HANDOFF_DIR)/$(1).v \
	SPEF=$(HANDOFF_DIR)/$(1).spef \
	SDC_FILE=$(5) \
	$(if $(filter $(TOP),$(1)),LEVEL_LEF=$(HANDOFF_TOP_LEF)) \
	$(6) \
	THREADS=$(LAYOUT_THREADS) \
	$(call timing_session,scripts/handoff_level.tcl,$(HANDOFF_LOGS)/$(4).log) \
	  || { grep -E '^(READ|PASS|FAIL|Error)' $(HANDOFF_LOGS)/$(4).log; exit 1; }
	@grep -E '^READ' $(HANDOFF_LOGS)/$(4).log
endef

handoff_level_inputs = $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).spef scripts/handoff_level.tcl scripts/annotation.tcl \
                       $(call handoff_level_libs,$(1),$(2),SS) $(if $(filter $(TOP),$(1)),$(HANDOFF_LEF) $(HANDOFF_TOP_LEF))

# The committed constraints, written out with their budgets resolved. The
# writing session's log is not a read of the written file.
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2)): $(call handoff_level_inputs,$(1),$(2)) $(wildcard constraints/$(call handoff_constraints,$(1)).*.sdc)
	$(call handoff_session,$(1),$(2),SS,write_$(1)_$(2),constraints/$(call handoff_constraints,$(1)).$(2).sdc,WRITE_SDC=$$@)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# The top is read with each mode's and corner's partition view, as its own
# flow and timing read them, and the partition with each mode's constraints.
define handoff_read_rule
$(HANDOFF_LOGS)/read_$(1)_$(2)_$(3).pass: $(call handoff_level_inputs,$(1),$(2)) $(call handoff_level_libs,$(1),$(2),$(3)) \
    $(call handoff_sdc,$(1),$(2))
	$(call handoff_session,$(1),$(2),$(3),read_$(1)_$(2)_$(3),$(call handoff_sdc,$(1),$(2)))
	@touch $$@
endef

HANDOFF_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/read_$(TOP)_$(mode)_$(corner).pass)) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/read_$(PARTITION)_$(mode)_SS.pass)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_rule,$(TOP),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_read_rule,$(PARTITION),$(mode),SS)))

# ---------------------------------------------------------------------------
# Layouts and lanes
# ---------------------------------------------------------------------------

$(HANDOFF_LOGS)/read_gds.pass: $(HANDOFF_GDS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	@echo "read_gds: $(LEVELS)"
	@PARTITION=$(PARTITION) \
	BLACK_BOXES='$(MACROS_$(TOP))' \
	HANDOFF_GDS='$(foreach level,$(LEVELS),$(level)=$(HANDOFF_DIR)/$(level).gds)' \
	klayout -zz -r scripts/handoff_gds.py > $(HANDOFF_LOGS)/read_gds.log 2>&1 \
	  || { grep -E '^(READ|PASS|FAIL)' $(HANDOFF_LOGS)/read_gds.log; tail -n 5 $(HANDOFF_LOGS)/read_gds.log; exit 1; }
	@grep -E '^READ' $(HANDOFF_LOGS)/read_gds.log
	@touch $@

# Flat timing reads the hand-off netlists and SPEF of both levels.
$(HANDOFF_LANES): $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) scripts/forwarded_clocks.tcl scripts/flat_design.tcl \
    scripts/annotation.tcl $(call corner_liberty,SS) $(wildcard constraints/$(call handoff_constraints,$(TOP)).*.sdc)
	@$(call flat_session,func,SS,scripts/forwarded_clocks.tcl,$(CHECK_DIR)/forwarded_clocks/lanes.log)
	cp $(CHECK_DIR)/forwarded_clocks/lanes.rpt $@

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF_LEF) $(HANDOFF_TOP_LEF) $(HANDOFF_LIBS) $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LANES)

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_READS) $(HANDOFF_LOGS)/read_gds.pass scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) \
	  --lanes-log $(CHECK_DIR)/forwarded_clocks/lanes.log --release '$(HANDOFF_RELEASE)' --out $@

handoff: $(HANDOFF_MANIFEST)

# ---------------------------------------------------------------------------
# Fault
# ---------------------------------------------------------------------------

# The read check, seen to fail on a partition abstract that lacks one pin.
HANDOFF_FAULT_DIR := $(BUILD)/checks/handoff_fault

handoff-fault: $(call handoff_level_inputs,$(TOP),func) $(call handoff_sdc,$(TOP),func) tests/handoff/drop_lef_pin.py
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@python3 tests/handoff/drop_lef_pin.py $(HANDOFF_LEF) $(HANDOFF_FAULT_DIR)/$(PARTITION).lef
	@echo "read_fault: $(TOP), func mode, SS, with that abstract"
	@! SESSION=read_fault \
	LEVEL=$(TOP) \
	PARTITION=$(PARTITION) \
	LEFS='$(filter-out $(HANDOFF_LEF),$(HANDOFF_LEFS_$(TOP))) $(HANDOFF_FAULT_DIR)/$(PARTITION).lef' \
	LIBERTY='$(call handoff_level_libs,$(TOP),func,SS)' \
	NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	SDC_FILE=$(call handoff_sdc,$(TOP),func) \
	THREADS=$(LAYOUT_THREADS) \
	$(call timing_session,scripts/handoff_level.tcl,$(HANDOFF_FAULT_DIR)/read_fault.log)
	@grep -E '^READ FAIL $(PARTITION).lef' $(HANDOFF_FAULT_DIR)/read_fault.log
