# ===========================================================================
# layout.mk : floorplan and placement stages of both levels
# ===========================================================================

# Included by the top Makefile, which gives LEVEL, BUILD, PLATFORM, the kit
# libraries and the layout tool with its thread count.

.PHONY: floorplan place clock eco eco-run layout check-floorplan picture abstract

layout_dir        = $(BUILD)/$(1)
floorplan_scripts = $(addprefix flow/common/,platform.tcl tracks.tcl stage.tcl pins.tcl regions.tcl scan_swap.tcl) \
                    $(addprefix flow/$(1)/,setup.tcl floorplan.tcl pins.tcl pdn.tcl)
place_scripts     = $(addprefix flow/common/,platform.tcl stage.tcl report.tcl place.tcl scan_stitch.tcl scan_enable.tcl) \
                    $(addprefix flow/$(1)/,setup.tcl place.tcl)
clock_scripts     = $(addprefix flow/common/,platform.tcl stage.tcl report.tcl clock.tcl) \
                    $(addprefix flow/$(1)/,setup.tcl clock.tcl)

FLOW_NETLIST_dawlish_channel := $(BUILD)/dawlish_channel/place.v
FLOW_NETLIST_dawlish_top     := $(BUILD)/dawlish_top/place.v

# CI runs the partition's flow, so its placement includes the floorplan
# check. The top's check runs on its own target.
PLACE_CHECK_dawlish_channel := $(BUILD)/dawlish_channel/check.txt
PLACE_CHECK_dawlish_top     :=

# The partition's abstract and timing view stand in for it at the top.
PARTITION_VIEWS := $(BUILD)/dawlish_channel/dawlish_channel.lef $(BUILD)/dawlish_channel/dawlish_channel.lib

EXTRA_VIEWS_dawlish_channel :=
EXTRA_VIEWS_dawlish_top     := $(PARTITION_VIEWS)

# ---------------------------------------------------------------------------
# Running a stage
# ---------------------------------------------------------------------------

# A stage's script runs in the layout tool with the level's files in its
# environment, and its log stays beside its database.
define run_layout
	@mkdir -p $(call layout_dir,$(1))
	@echo "$(2) of $(1)"
	@start=$$(date +%s); \
	BUILD_DIR=$(call layout_dir,$(1)) \
	NETLIST=$(call synth_netlist,$(1)) \
	SDC_FILE=$(call FLOW_SDC,$(1)) \
	PLATFORM_DIR=$(PLATFORM) \
	CELL_LIBERTY='$(CELL_LIBERTY)' \
	MACRO_LIBERTY='$(call MACRO_LIBERTY,$(1))' \
	PARTITION_DIR=$(call layout_dir,$(PARTITION)) \
	THREADS=$(LAYOUT_THREADS) \
	$(OPENROAD_EXE) -exit flow/$(1)/$(2).tcl > $(call layout_dir,$(1))/$(2).log 2>&1 \
	  || { tail -n 30 $(call layout_dir,$(1))/$(2).log; exit 1; }; \
	echo "$(2) wall_s $$(( $$(date +%s) - start ))" >> $(call layout_dir,$(1))/times.txt
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

define layout_rules
$(call layout_dir,$(1))/floorplan.odb: $(call synth_netlist,$(1)) $(wildcard constraints/$(1).*.sdc) \
    $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(1)) $(EXTRA_VIEWS_$(1)) $(call floorplan_scripts,$(1))
	$$(call run_layout,$(1),floorplan)

$(call layout_dir,$(1))/place.odb: $(call layout_dir,$(1))/floorplan.odb $(call place_scripts,$(1))
	$$(call run_layout,$(1),place)
	@grep -E '^clock |^scan chain|^outline|^utilization' $(call layout_dir,$(1))/place.log || true

$(call layout_dir,$(1))/clock.odb: $(call layout_dir,$(1))/place.odb $(call clock_scripts,$(1))
	$$(call run_layout,$(1),clock)

$(call layout_dir,$(1))/place.v: $(call layout_dir,$(1))/place.odb
	@test -f $$@

$(call layout_dir,$(1))/check.txt: $(call layout_dir,$(1))/place.odb scripts/check_floorplan.tcl
	$$(call run_check,$(1))

$(call layout_dir,$(1))/$(1).png: $(call layout_dir,$(1))/place.odb flow/common/picture.tcl
	@LAYOUT_DEF=$(call layout_dir,$(1))/place.def \
	LAYOUT_LEFS='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(filter %.lef,$(EXTRA_VIEWS_$(1))) $(if $(MACROS_$(1)),$(PLATFORM)/lef/$(MACROS_$(1)).lef)' \
	LAYOUT_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(call layout_dir,$(1))/picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

$(PARTITION_VIEWS): $(BUILD)/dawlish_channel/place.odb flow/dawlish_channel/abstract.tcl
	$(call run_layout,dawlish_channel,abstract)

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

define run_check
	@echo "floorplan check of $(1)"
	@BUILD_DIR=$(call layout_dir,$(1)) \
	LEVEL=$(1) \
	NETLIST=$(call synth_netlist,$(1)) \
	SDC_FILE=$(call FLOW_SDC,$(1)) \
	PLATFORM_DIR=$(PLATFORM) \
	CELL_LIBERTY='$(CELL_LIBERTY)' \
	MACRO_LIBERTY='$(call MACRO_LIBERTY,$(1))' \
	PARTITION_DIR=$(call layout_dir,$(PARTITION)) \
	THREADS=$(LAYOUT_THREADS) \
	$(OPENROAD_EXE) -exit scripts/check_floorplan.tcl > $(call layout_dir,$(1))/check.log 2>&1 \
	  || { grep -E '^(FAIL|PASS|  )' $(call layout_dir,$(1))/check.log; exit 1; }
	@grep -E '^(FAIL|PASS|  )' $(call layout_dir,$(1))/check.log | tee $(call layout_dir,$(1))/check.txt
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

floorplan: $(call layout_dir,$(LEVEL))/floorplan.odb

place: $(call layout_dir,$(LEVEL))/place.odb $(PLACE_CHECK_$(LEVEL))

check-floorplan: $(call layout_dir,$(LEVEL))/check.txt

clock: $(call layout_dir,$(LEVEL))/clock.odb

# An edit round: make eco ECO_SCRIPT=FILE [ECO_FROM=STAGE] runs the script
# on that stage's database and writes the eco stage beside it.
ECO_FROM ?= place
eco:
	@test -n "$(ECO_SCRIPT)" || { echo "eco needs ECO_SCRIPT"; exit 1; }
	ECO_FROM=$(ECO_FROM) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) $(MAKE) --no-print-directory eco-run

eco-run:
	$(call run_layout,$(LEVEL),eco)

abstract: $(PARTITION_VIEWS)

picture: $(call layout_dir,$(LEVEL))/$(LEVEL).png

layout: place picture $(if $(filter $(PARTITION),$(LEVEL)),abstract)
