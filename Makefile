# ===========================================================================
# Makefile : Dawlish-SYNC build from RTL to layout
# ===========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

# ---------------------------------------------------------------------------
# Levels and folders
# ---------------------------------------------------------------------------

PARTITION := dawlish_channel
TOP       := dawlish_top
LEVELS    := $(PARTITION) $(TOP)
LEVEL     ?= $(PARTITION)

BUILD       := build
KIT         := $(BUILD)/kit
HANDOFF_DIR := $(BUILD)/handoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Sources by level
# ---------------------------------------------------------------------------

RTL_COMMON  := $(sort $(wildcard rtl/common/*.v))
RTL_CHANNEL := $(sort $(wildcard rtl/channel/*.v))
RTL_TOP     := $(sort $(wildcard rtl/top/*.v))

RTL_FILES_dawlish_channel := $(RTL_COMMON) $(RTL_CHANNEL)
RTL_FILES_dawlish_top     := $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP)

# A build's design: release 1.2's ECO builds dawlish_top in a folder of its own.
design_of = $(or $(DESIGN_OF_$(1)),$(1))

# A build's constraints: the 1 GHz grade has its own, which source the scan
# constraints of the 850 MHz design.
constraints_of   = $(or $(CONSTRAINTS_OF_$(1)),$(call design_of,$(1)))
constraint_files = $(wildcard constraints/$(call constraints_of,$(1)).*.sdc) $(CONSTRAINTS_MORE_$(1))

FLOW_SDC = constraints/$(call constraints_of,$(1)).flow.sdc

# The top sees the partition as a hardened block and the SRAM as a macro.
BLACKBOXES_dawlish_channel :=
BLACKBOXES_dawlish_top     := $(PARTITION)
MACROS_dawlish_channel     :=
MACROS_dawlish_top         := fakeregfile_128x64

CLOCKS_dawlish_channel := core_clk fclk ring_clk scan_clk
CLOCKS_dawlish_top     := core_clk fclk0 fclk1 fclk2 fclk3 ring_clk scan_clk

SCAN_ENABLE  := scan_en
SCAN_OUTPUTS := scan_out

# ---------------------------------------------------------------------------
# Kit libraries
# ---------------------------------------------------------------------------

# Slow corner only, in the two flavours that synthesis may mix.
CORNER      := SS
VT_FLAVOURS := RVT LVT

# The kit's slow Liberty files of the given flavours, as unpacked in KIT.
# The own checks and the 1 GHz grade's layout take other flavours by it.
kit_liberty  = $(addprefix $(KIT)/,$(patsubst %.gz,%,$(notdir $(foreach vt,$(1), \
                 $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(CORNER)_nldm_2*.lib*))))))
CELL_LIBERTY := $(call kit_liberty,$(VT_FLAVOURS))
MACRO_LIBERTY = $(foreach macro,$(MACROS_$(1)),$(KIT)/$(macro).lib)

$(KIT)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(KIT)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit: $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(TOP))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's input files and settings. It is
# rewritten only when that content changes, so stages follow content, not
# dates. Each stamp is remade on every run and its stage depends on it.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Outputs by level
# ---------------------------------------------------------------------------

synth_dir       = $(BUILD)/$(1)/synth
synth_netlist   = $(BUILD)/$(1)/synth/$(call design_of,$(1)).v
equivalence_dir = $(BUILD)/$(1)/equivalence

# The layout include sets FLOW_NETLIST_<level> to the placed netlist, with
# the scan chains stitched, which CI reaches. Equivalence is proved on it,
# else on synthesis. The own checks read the routed netlists.
flow_netlist    = $(or $(FLOW_NETLIST_$(1)),$(call synth_netlist,$(1)))

# ---------------------------------------------------------------------------
# Tools and layout
# ---------------------------------------------------------------------------

include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include fast/fast.mk
include fast/eco/eco.mk
include fast/eco/bench.mk

# The 1 GHz grade's levels (fast/fast.mk) are laid out by the same targets.
ifeq ($(filter $(LEVEL),$(LEVELS) $(FAST_LEVELS)),)
$(error LEVEL must be one of: $(LEVELS) $(FAST_LEVELS))
endif

ifeq ($(wildcard flow/layout.mk),)
floorplan place layout:
	@echo "The layout scripts (flow/layout.mk) are not in this checkout."
	@exit 1
endif

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: all kit synth synth-all equivalence ci signoff top-floorplan-checks clean

# The top's layout needs the partition's views, so the partition goes first.
# Release 1.2's ECO then edits the top's final layout (eco/eco.mk), the
# 1 GHz grade is synthesized and proved (fast/fast.mk), and release 1.5's
# metal-only ECO edits the 1 GHz top's final layout (fast/eco/eco.mk).
all:
	$(MAKE) synth layout equivalence LEVEL=$(PARTITION)
	$(MAKE) synth layout equivalence LEVEL=$(TOP)
	$(MAKE) eco-all
	$(MAKE) fast-all
	$(MAKE) fast-eco-all

synth: $(call synth_netlist,$(LEVEL))

synth-all: $(foreach level,$(LEVELS),$(call synth_netlist,$(level)))

equivalence: $(call equivalence_dir,$(LEVEL))/pass

# CI runs the function checks of both levels and of release 1.2's patched
# top, release 1.5's testbench on its patched top, the synthesis of both
# levels and of the patched top, the partition's flow through global
# placement with its equivalence proof and floorplan check, and the
# constraint checks before routing. It ends with a pass and fail count.
ci:
	bash scripts/ci.sh

# SIGNOFF_ARGS passes options to every sign-off run, such as --record.
SIGNOFF_ARGS ?=

# Sign-off judges each partition before its top, because the top's check
# of levels needs the partition's passing run: release 1.1's levels, release
# 1.2's ECO, the 1 GHz grade's levels, then release 1.5's metal-only ECO on
# the 1 GHz top. The hand-off views, the own checks and the lane FIFO
# crossings' report follow whatever the verdicts, and the target fails if any step
# does; an OPEN verdict, whose failures are all in signoff/pending, passes.
signoff: all
	@for level in $(LEVELS) $(ECO_NAME) $(FAST_LEVELS) $(FAST_ECO_NAME); do \
	  test -f signoff/$$level.toml || { echo "signoff/$$level.toml is missing"; exit 1; }; \
	done
	@status=0; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(FAST_PARTITION).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(FAST_TOP).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(FAST_ECO_NAME).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k fast-checks || status=1; \
	$(MAKE) -k fast-eco-checks || status=1; \
	$(MAKE) -k top-floorplan-checks || status=1; \
	$(MAKE) fifo-crossings || status=1; \
	exit $$status

# The floorplan checks of the four tops, which pass where their only
# failures have rows in signoff/pending.
# The judgement is seen to fail once on a copy of the 1 GHz top's log with
# one more item failed, which has no row.
top-floorplan-checks: $(call layout_dir,$(TOP))/check.txt $(ECO_DIR)/check.txt $(call layout_dir,$(FAST_TOP))/check.txt $(FAST_ECO_DIR)/check.txt
	@sed 's/^PASS pins.sides/FAIL pins.sides/' $(call layout_dir,$(FAST_TOP))/check.log > $(call layout_dir,$(FAST_TOP))/check_fault.log
	@! python3 scripts/floorplan_pending.py --log $(call layout_dir,$(FAST_TOP))/check_fault.log \
	  --row $(FAST_TOP).floorplan. --pending signoff/pending

clean:
	rm -rf $(foreach level,$(LEVELS) $(FAST_LEVELS),$(BUILD)/$(level)) $(ECO_DIR) $(FAST_ECO_DIR) $(FAST_SRC) $(KIT)
