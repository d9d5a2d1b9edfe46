# ===========================================================================
# eco.mk : release 1.5, a metal-only ECO on the 1 GHz top
# ===========================================================================

# Included by the top Makefile after the grade's include. The ECO's RTL,
# model and testbench changes stand as patches in this folder, applied to
# copies under FAST_ECO_SRC after every patch of the grade.

.PHONY: fast-eco-sources fast-eco-synth fast-eco-spares fast-eco-layout fast-eco-arrivals fast-eco-masks fast-eco-masks-fault handoff-fast-eco fast-eco-own-checks fast-eco-check-floorplan fast-eco-crossing-name fast-eco-all fast-eco-checks fast-eco-slvt-cells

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

# ---------------------------------------------------------------------------
# The change bound to spare cells
# ---------------------------------------------------------------------------

# The registers that the patched netlist adds and the endpoints whose next
# state differs are found by comparing the two synthesized netlists. The
# table's logic is bound to the nearest free spares of the base's final
# layout, and simulated against the patched netlist.
FAST_ECO_START   := $(call layout_dir,$(FAST_TOP))/final
FAST_ECO_TABLE   := fast/eco/window_expired.eco
FAST_ECO_LIBERTY := $(FAST_CELL_LIBERTY) $(call MACRO_LIBERTY,$(TOP)) $(call partition_view,flow,SS,$(FAST_PARTITION))

# The base's setup slack at every net's driver, on its final extraction
$(FAST_ECO_DIR)/base_slack.csv: $(FAST_ECO_START).odb $(FAST_ECO_START).spef scripts/net_slack.tcl
	@mkdir -p $(@D)
	@$(call check_env,$(FAST_TOP)) SLACK_DATABASE=$(FAST_ECO_START).odb SLACK_SPEF=$(FAST_ECO_START).spef SLACK_TABLE=$@ \
	$(OPENROAD_EXE) -exit scripts/net_slack.tcl > $(FAST_ECO_DIR)/base_slack.log 2>&1 || { tail -n 20 $(FAST_ECO_DIR)/base_slack.log; exit 1; }
	@tail -n 1 $(FAST_ECO_DIR)/base_slack.log

$(FAST_ECO_DIR)/patch.tcl: $(call synth_netlist,$(FAST_TOP)) $(call synth_netlist,$(FAST_ECO_NAME)) \
    $(FAST_ECO_START).v $(FAST_ECO_START).def $(FAST_ECO_DIR)/base_slack.csv $(FAST_ECO_TABLE) \
    scripts/eco_spares.py scripts/eco_cones.py scripts/netlist.py $(FAST_ECO_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py --top $(TOP) \
	  --old $(call synth_netlist,$(FAST_TOP)) --new $(call synth_netlist,$(FAST_ECO_NAME)) \
	  --routed $(FAST_ECO_START).v --def $(FAST_ECO_START).def --liberty $(FAST_ECO_LIBERTY) \
	  --slack $(FAST_ECO_DIR)/base_slack.csv \
	  --table $(FAST_ECO_TABLE) --patch $@ --report $(FAST_ECO_DIR)/spares.rpt > $(FAST_ECO_DIR)/spares.log 2>&1 \
	  || { cat $(FAST_ECO_DIR)/spares.log; rm -f $@; exit 1; }
	@sed -n '/^spares used /,$$p' $(FAST_ECO_DIR)/spares.rpt

fast-eco-spares: $(FAST_ECO_DIR)/patch.tcl

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# The edit connects the spares on the base's final database; the route
# stage routes the ECO's nets with every other wire held, and the splice
# adds those wires to the edit's DEF, which the load stage reads back. The
# top's finish follows.
FLOW_SCRIPTS_$(FAST_ECO_NAME) := $(FAST_ECO_NAME)
PARTITION_OF_$(FAST_ECO_NAME) := $(FAST_PARTITION)
CELL_LIBERTY_$(FAST_ECO_NAME) := $(FAST_CELL_LIBERTY)
LEVEL_LEFS_$(FAST_ECO_NAME)    = $(LEVEL_LEFS_$(FAST_TOP))
FAST_ECO_SETUP := flow/common/platform.tcl flow/common/stage.tcl flow/dawlish_top/setup.tcl \
                  flow/dawlish_top_fast/setup.tcl flow/$(FAST_ECO_NAME)/setup.tcl \
                  $(call partition_views,$(FAST_PARTITION))

$(FAST_ECO_DIR)/edit.odb: $(FAST_ECO_START).odb $(FAST_ECO_DIR)/patch.tcl flow/$(FAST_ECO_NAME)/edit.tcl $(FAST_ECO_SETUP)
	$(call run_layout,$(FAST_ECO_NAME),edit,ECO_START=$(FAST_ECO_START).odb ECO_PATCH=$(FAST_ECO_DIR)/patch.tcl)
	@tail -n 1 $(FAST_ECO_DIR)/edit.log

$(FAST_ECO_DIR)/route_scratch.def: $(FAST_ECO_DIR)/edit.odb flow/$(FAST_ECO_NAME)/route.tcl $(FAST_ECO_SETUP)
	$(call run_layout,$(FAST_ECO_NAME),route)
	@grep '^route:' $(FAST_ECO_DIR)/route.log

$(FAST_ECO_DIR)/route.def: $(FAST_ECO_DIR)/route_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(FAST_ECO_DIR)/edit.def --routed $< \
	  --nets $(FAST_ECO_DIR)/route_nets.txt --branches $(FAST_ECO_DIR)/edit_branches.txt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --output $@

$(FAST_ECO_DIR)/route.odb: $(FAST_ECO_DIR)/route.def flow/$(FAST_ECO_NAME)/load.tcl $(FAST_ECO_SETUP)
	$(call run_layout,$(FAST_ECO_NAME),load)

$(FAST_ECO_DIR)/final.odb: $(FAST_ECO_DIR)/route.odb flow/$(FAST_ECO_NAME)/final.tcl $(call final_scripts,$(TOP))
	$(call run_layout,$(FAST_ECO_NAME),final,FINAL_FROM=route)
	@cat $(FAST_ECO_DIR)/final.figures

fast-eco-layout: $(FAST_ECO_DIR)/final.odb

# The final layout's GDS, extraction and picture, as every level's
GDS_EXTRA_$(FAST_ECO_NAME)   := $(GDS_EXTRA_$(FAST_TOP))
KIT_GDS_MORE_$(FAST_ECO_NAME) := $(KIT_GDS_MORE_$(FAST_TOP))

$(eval $(call layout_view_rules,$(FAST_ECO_NAME)))

# ---------------------------------------------------------------------------
# Arrivals and slack against the base
# ---------------------------------------------------------------------------

# Both layouts timed on their sign-off extraction in each sign-off mode at
# SS and FF, as release 1.2's ECO was (eco/eco.mk): every clock pin's
# arrival and every endpoint's setup and hold slack.
FAST_ECO_ARRIVALS := $(FAST_ECO_DIR)/arrivals

$(foreach name,$(ECO_COMPARE_NAMES),$(eval $(call arrival_rule,start,$(name),$(FAST_ECO_START),$(FAST_ECO_ARRIVALS),$(FAST_TOP))))
$(foreach name,$(ECO_COMPARE_NAMES),$(eval $(call arrival_rule,eco,$(name),$(FAST_ECO_DIR)/final,$(FAST_ECO_ARRIVALS),$(FAST_ECO_NAME))))

$(FAST_ECO_START).spef $(FAST_ECO_DIR)/final.spef: %.spef: %.odb
	@test -f $@

$(FAST_ECO_DIR)/arrivals.rpt: $(foreach name,$(ECO_COMPARE_NAMES),$(FAST_ECO_ARRIVALS)/start_$(name).csv $(FAST_ECO_ARRIVALS)/eco_$(name).csv) \
    scripts/eco_compare.py
	python3 scripts/eco_compare.py --names $(ECO_COMPARE_NAMES) \
	  --start $(foreach name,$(ECO_COMPARE_NAMES),$(FAST_ECO_ARRIVALS)/start_$(name).csv) \
	  --eco $(foreach name,$(ECO_COMPARE_NAMES),$(FAST_ECO_ARRIVALS)/eco_$(name).csv) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

fast-eco-arrivals: $(FAST_ECO_DIR)/arrivals.rpt

# ---------------------------------------------------------------------------
# Masks held
# ---------------------------------------------------------------------------

# The masks that a metal-only change must keep, compared by XOR of the two
# GDS files layer by layer: M1 (the cells' pins, which every spare input
# meets by a V1 via whose M1 shape lies inside the pin), V5, M6, V6 and M7.
# The comparison is seen to fail on M2, which the ECO changes.
FAST_ECO_MASKS      := M1=19/0 V5=55/0 M6=60/0 V6=65/0 M7=70/0
FAST_ECO_MASK_FAULT := M2=20/0

mask_compare = MASK_BASE=$(call layout_dir,$(FAST_TOP))/$(TOP).gds MASK_CHANGED=$(FAST_ECO_DIR)/$(TOP).gds MASK_TOP=$(TOP) \
               MASK_LAYERS='$(1)' klayout -b -r scripts/mask_compare.py

$(FAST_ECO_DIR)/masks.txt: $(call layout_dir,$(FAST_TOP))/$(TOP).gds $(FAST_ECO_DIR)/$(TOP).gds scripts/mask_compare.py
	@$(call mask_compare,$(FAST_ECO_MASKS)) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

fast-eco-masks: $(FAST_ECO_DIR)/masks.txt

fast-eco-masks-fault: $(call layout_dir,$(FAST_TOP))/$(TOP).gds $(FAST_ECO_DIR)/$(TOP).gds scripts/mask_compare.py
	@! $(call mask_compare,$(FAST_ECO_MASK_FAULT)) > $(FAST_ECO_DIR)/masks_fault.txt
	@grep -q '^FAIL mask.M2 ' $(FAST_ECO_DIR)/masks_fault.txt
	@echo "PASS fast_eco_masks_fault  the comparison fails on M2, which the ECO changes, as intended"

# ---------------------------------------------------------------------------
# Abstract, hand-off and own checks
# ---------------------------------------------------------------------------

$(eval $(call top_lef_rule,$(FAST_ECO_NAME)))

# The hand-off and the own checks of release 1.5 run as the grade's do, with
# the ECO's top in place of the base and the 1 GHz partition as it stands,
# in folders of their own.
FAST_ECO_HANDOFF_DIR := $(BUILD)/handoff_fast_eco
FAST_ECO_CHECK_DIR   := $(BUILD)/checks_fast_eco
FAST_ECO_RELEASE     := Release 1.5. The top views are those of the metal-only ECO on the 1 GHz top with spare cells \
                        (build/$(FAST_TOP)/final.odb), which adds REALIGN bit 6 (WINDOW_EXPIRED, fast/eco/rtl.patch) on \
                        spare cells alone, made by the stages in flow/$(FAST_ECO_NAME). The partition views are those of \
                        the partition of release 1.3, with the channel as release 1.6 mends it. The constraints are constraints/$(FAST_PARTITION).* and constraints/$(FAST_TOP).*.
FAST_ECO_SETTINGS    := HANDOFF_DIR=$(FAST_ECO_HANDOFF_DIR) \
                        HANDOFF_TOP_DIR=$(FAST_ECO_DIR) \
                        HANDOFF_TOP_SPEF=$(call extracted_spef,$(FAST_ECO_NAME)) \
                        HANDOFF_PARTITION=$(FAST_PARTITION) \
                        HANDOFF_KIT_LEFS='$(FAST_KIT_LEFS)' \
                        HANDOFF_CONSTRAINTS_$(PARTITION)=$(FAST_PARTITION) \
                        HANDOFF_CONSTRAINTS_$(TOP)=$(FAST_TOP) \
                        HANDOFF_RELEASE='$(FAST_ECO_RELEASE)' \
                        CHECK_DIR=$(FAST_ECO_CHECK_DIR) \
                        CHECK_SYNTH_$(PARTITION)=$(call synth_netlist,$(FAST_PARTITION)) \
                        CHECK_SYNTH_$(TOP)=$(call synth_netlist,$(FAST_ECO_NAME)) \
                        IR_REPORTS='$(BUILD)/signoff/$(FAST_PARTITION)/report.json $(BUILD)/signoff/$(FAST_ECO_NAME)/report.json'

handoff-fast-eco: $(FAST_ECO_DIR)/$(TOP).gds $(call top_lef,$(FAST_ECO_NAME)) $(call layout_dir,$(FAST_PARTITION))/$(PARTITION).gds \
    $(call partition_libs,$(FAST_PARTITION)) $(call partition_lef,$(FAST_PARTITION))
	$(MAKE) --no-print-directory handoff $(FAST_ECO_SETTINGS)

fast-eco-own-checks: handoff-fast-eco
	$(MAKE) --no-print-directory -k check-scan check-xprop check-flat-timing check-forwarded-clock check-ir handoff-fault $(FAST_ECO_SETTINGS)

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

# The 1 GHz top's floorplan check, with its settings, on the ECO's routed
# database, which keeps the
# base's floorplan and so its start below the specification's 52 %. It
# fails on that item alone, whose row is in signoff/pending.
$(FAST_ECO_DIR)/check.txt: $(FAST_ECO_DIR)/route.odb scripts/check_floorplan.tcl scripts/floorplan_pending.py signoff/pending
	$(call run_check,$(FAST_TOP),$(FAST_ECO_DIR)/check.log,CHECK_DATABASE=$(FAST_ECO_DIR)/route.odb,$(FAST_ECO_NAME).floorplan.)

fast-eco-check-floorplan: $(FAST_ECO_DIR)/check.txt

# ---------------------------------------------------------------------------
# The bound spare named in the sign-off configuration
# ---------------------------------------------------------------------------

# The snapshot's held bit is a spare flop, which the sign-off configuration
# names in its qualified crossing. The binding must give the same name.
fast-eco-crossing-name: $(FAST_ECO_DIR)/patch.tcl signoff/$(FAST_ECO_NAME).toml
	@bound=$$(awk '$$1 == "u_top_registers.u_status_snapshot.held[54]" { print $$2; exit }' $(FAST_ECO_DIR)/spares.rpt); \
	test -n "$$bound" || { echo "FAIL fast_eco_crossing_name no binding of held[54] in $(FAST_ECO_DIR)/spares.rpt"; exit 1; }; \
	if grep -q "from   = \[\"$$bound\"\]" signoff/$(FAST_ECO_NAME).toml; then \
	  echo "PASS fast_eco_crossing_name the configuration names $$bound, the spare bound to held[54]"; \
	else \
	  echo "FAIL fast_eco_crossing_name the binding gives $$bound, which signoff/$(FAST_ECO_NAME).toml does not name"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# All of the ECO
# ---------------------------------------------------------------------------

fast-eco-all: $(FAST_ECO_DIR)/final.odb $(FAST_ECO_DIR)/$(TOP).gds $(call top_lef,$(FAST_ECO_NAME)) \
    $(FAST_ECO_DIR)/$(FAST_ECO_NAME).png $(FAST_ECO_DIR)/masks.txt $(FAST_ECO_DIR)/arrivals.rpt

fast-eco-checks: fast-eco-crossing-name fast-eco-masks-fault fast-eco-bench fast-eco-bench-fault fast-eco-bench-netlist \
    fast-eco-own-checks fast-eco-slvt-cells

# The ECO keeps the base's cells, so it holds the base's SLVT target
# (fast-slvt-cells) on its own routed netlist.
fast-eco-slvt-cells: $(call layout_dir,$(FAST_ECO_NAME))/final.v scripts/vt_share.py
	python3 scripts/vt_share.py --level $(FAST_ECO_NAME) --limit $(SLVT_LIMIT) --below $(FAST_SLVT_CELLS_BELOW) $<
