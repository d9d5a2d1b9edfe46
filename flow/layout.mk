# ===========================================================================
# layout.mk : layout stages, GDS and views of both levels
# ===========================================================================

# Included by the top Makefile, which gives LEVEL, BUILD, PLATFORM, the kit
# libraries and the layout tool with its thread count.

.PHONY: floorplan place clock route final gds views eco eco-run layout check-floorplan check-floorplan-fault placement-causes picture abstract hold-causes

layout_dir        = $(BUILD)/$(1)
extracted_spef    = $(BUILD)/$(1)/extracted.spef

# A speed grade of a level runs that level's stage scripts (FLOW_SCRIPTS_
# names their folder) with its own setup read last (GRADE_SETUP), its own
# cell libraries and, at the top, its own partition.
flow_scripts_of   = $(or $(FLOW_SCRIPTS_$(1)),$(1))
grade_setup       = $(if $(FLOW_SCRIPTS_$(1)),flow/$(1)/setup.tcl)
partition_of      = $(or $(PARTITION_OF_$(1)),$(PARTITION))
cell_liberty      = $(or $(CELL_LIBERTY_$(1)),$(CELL_LIBERTY))
fast_liberty      = $(subst _SS_,_FF_,$(call cell_liberty,$(1)))
typical_liberty   = $(subst _SS_,_TT_,$(call cell_liberty,$(1)))
level_scripts     = $(addprefix flow/$(call flow_scripts_of,$(1))/,setup.tcl $(2)) $(call grade_setup,$(1))

floorplan_scripts = $(addprefix flow/common/,platform.tcl tracks.tcl stage.tcl pins.tcl regions.tcl scan_swap.tcl) \
                    $(call level_scripts,$(1),floorplan.tcl pins.tcl pdn.tcl)
place_scripts     = $(addprefix flow/common/,platform.tcl stage.tcl report.tcl place.tcl scan_stitch.tcl scan_enable.tcl) \
                    $(PLACE_SCRIPTS_MORE_$(1)) $(call level_scripts,$(1),place.tcl)
clock_scripts     = $(LAYOUT_OPTIONS) $(addprefix flow/common/,platform.tcl stage.tcl report.tcl clock.tcl) \
                    $(call level_scripts,$(1),clock.tcl clock_tree.tcl)
route_scripts     = $(LAYOUT_OPTIONS) $(addprefix flow/common/,platform.tcl stage.tcl report.tcl routing.tcl route.tcl extract.tcl) \
                    $(call level_scripts,$(1),route.tcl)
route_eco_scripts = $(addprefix flow/common/,platform.tcl stage.tcl report.tcl routing.tcl route_eco.tcl extract.tcl) \
                    $(call level_scripts,$(1),route_eco.tcl)
final_scripts     = $(addprefix flow/common/,platform.tcl stage.tcl report.tcl routing.tcl extract.tcl final.tcl) \
                    $(call level_scripts,$(1),final.tcl)

# A level with scripted edits on its routed database finishes from them.
FINAL_FROM_dawlish_channel := route
FINAL_FROM_dawlish_top     := route_eco

# A level with spare cells places them in its placement stage.
PLACE_SCRIPTS_MORE_dawlish_top_fast := flow/common/spares.tcl

FLOW_NETLIST_dawlish_channel := $(BUILD)/dawlish_channel/place.v
FLOW_NETLIST_dawlish_top     := $(BUILD)/dawlish_top/place.v

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Hold is repaired at FF from the clock tree on, and the views are written
# for SS, FF and TT. The kit rules of the main Makefile unpack them.
FAST_LIBERTY    := $(subst _SS_,_FF_,$(CELL_LIBERTY))
TYPICAL_LIBERTY := $(subst _SS_,_TT_,$(CELL_LIBERTY))

# CI runs the partition's flow, so its placement includes the floorplan
# check. The top's check runs on its own target.
PLACE_CHECK_dawlish_channel := $(BUILD)/dawlish_channel/check.txt
PLACE_CHECK_dawlish_top     :=

# The partition's abstract and timing views stand in for it at the top. The
# views without a mode come from the flow's constraints, which hold both
# modes, and are the ones that the top's layout reads. VIEW_STAGE=place
# gives early views, for a first pass of the top.
# A speed grade's partition writes the same views in its own folder.
VIEW_STAGE      ?= final
VIEW_CORNERS    := SS FF TT
VIEW_MODES      := flow func shift
partition_view   = $(BUILD)/$(3)/dawlish_channel$(if $(filter flow,$(1)),,_$(1))_$(2).lib
partition_lef    = $(BUILD)/$(1)/dawlish_channel.lef
partition_libs   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call partition_view,$(mode),$(corner),$(1))))
partition_views  = $(call partition_lef,$(1)) $(foreach corner,$(VIEW_CORNERS),$(call partition_view,flow,$(corner),$(1)))
view_name        = $(call partition_view,$(1),$(2),$(PARTITION))
PARTITION_LEF   := $(call partition_lef,$(PARTITION))
PARTITION_LIBS  := $(call partition_libs,$(PARTITION))
PARTITION_VIEWS := $(call partition_views,$(PARTITION))

EXTRA_VIEWS_dawlish_channel :=
EXTRA_VIEWS_dawlish_top     := $(PARTITION_VIEWS)

# ---------------------------------------------------------------------------
# Running a stage
# ---------------------------------------------------------------------------

# A stage's script runs in the layout tool with the level's files in its
# environment, and its log stays beside its database. A third argument adds
# settings to the environment, and a fourth names the log.
define run_layout
	@mkdir -p $(call layout_dir,$(1))
	@echo "$(2) of $(1) $(4)"
	@start=$$(date +%s); \
	BUILD_DIR=$(call layout_dir,$(1)) \
	NETLIST=$(call synth_netlist,$(1)) \
	SDC_FILE=$(call FLOW_SDC,$(1)) \
	PLATFORM_DIR=$(PLATFORM) \
	CELL_LIBERTY='$(call cell_liberty,$(1))' \
	FAST_LIBERTY='$(call fast_liberty,$(1))' \
	TYPICAL_LIBERTY='$(call typical_liberty,$(1))' \
	MACRO_LIBERTY='$(call MACRO_LIBERTY,$(1))' \
	PARTITION_DIR=$(call layout_dir,$(call partition_of,$(1))) \
	GRADE_SETUP=$(call grade_setup,$(1)) \
	THREADS=$(LAYOUT_THREADS) \
	$(3) \
	$(OPENROAD_EXE) -exit flow/$(call flow_scripts_of,$(1))/$(2).tcl > $(call layout_dir,$(1))/$(or $(4),$(2)).log 2>&1 \
	  || { tail -n 30 $(call layout_dir,$(1))/$(or $(4),$(2)).log; exit 1; }; \
	echo "$(or $(4),$(2)) wall_s $$(( $$(date +%s) - start ))" >> $(call layout_dir,$(1))/times.txt
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

define layout_rules
$(call layout_dir,$(1))/floorplan.odb: $(call synth_netlist,$(1)) $(call constraint_files,$(1)) \
    $(call cell_liberty,$(1)) $(call MACRO_LIBERTY,$(1)) $(EXTRA_VIEWS_$(1)) $(call floorplan_scripts,$(1))
	$$(call run_layout,$(1),floorplan)

$(call layout_dir,$(1))/place.odb: $(call layout_dir,$(1))/floorplan.odb $(call place_scripts,$(1))
	$$(call run_layout,$(1),place)
	@grep -E '^clock |^scan chain|^outline|^utilization' $(call layout_dir,$(1))/place.log || true

$(call layout_dir,$(1))/clock.odb: $(call layout_dir,$(1))/place.odb $(call clock_scripts,$(1)) $(call fast_liberty,$(1))
	$$(call run_layout,$(1),clock)
	@cat $(call layout_dir,$(1))/tree.figures $(call layout_dir,$(1))/clock.figures

$(call layout_dir,$(1))/route.odb: $(call layout_dir,$(1))/clock.odb $(call route_scripts,$(1))
	$$(call run_layout,$(1),route)
	@cat $(call layout_dir,$(1))/global_route.figures $(call layout_dir,$(1))/route.figures

$(call layout_dir,$(1))/route_eco.odb: $(call layout_dir,$(1))/route.odb $(call route_eco_scripts,$(1))
	$$(call run_layout,$(1),route_eco)
	@cat $(call layout_dir,$(1))/route_eco.figures

$(call layout_dir,$(1))/final.odb: $(call layout_dir,$(1))/$(FINAL_FROM_$(1)).odb $(call final_scripts,$(1))
	$$(call run_layout,$(1),final,FINAL_FROM=$(FINAL_FROM_$(1)))
	@cat $(call layout_dir,$(1))/final.figures

$(call layout_dir,$(1))/place.v: $(call layout_dir,$(1))/place.odb
	@test -f $$@

$(call layout_dir,$(1))/check.txt: $(call layout_dir,$(1))/place.odb scripts/check_floorplan.tcl scripts/floorplan_pending.py signoff/pending
	$$(call run_check,$(1),$(call layout_dir,$(1))/check.log)

$$(eval $$(call layout_view_rules,$(1)))
endef

# The final layout's DEF, netlist, GDS, extraction and picture. A level that
# makes its final database by stages of its own takes these alone.
define layout_view_rules
$(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.v: $(call layout_dir,$(1))/final.odb
	@test -f $$@

$(call layout_dir,$(1))/$(call design_of,$(1)).gds: $(call layout_dir,$(1))/final.odb flow/common/gds.py $(GDS_EXTRA_$(1))
	@echo "GDS of $(1)"
	@cd $(call layout_dir,$(1)) && \
	GDS_TOP=$(call design_of,$(1)) \
	GDS_DEF=final.def \
	GDS_OUT=$(call design_of,$(1)).gds \
	GDS_LEFS='$(LEVEL_LEFS_$(1))' \
	GDS_CELLS='$(KIT_GDS) $(KIT_GDS_MORE_$(1)) $(abspath $(GDS_EXTRA_$(1)))' \
	GDS_LAYER_MAP=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_ALLOW_EMPTY='fakeregfile_.*' \
	klayout -zz -r $(abspath flow/common/gds.py) > gds.log 2>&1 \
	  || { tail -n 30 gds.log; exit 1; }

# The routed layout extracted by OpenROAD, whose extraction on the kit's
# rules equals sign-off's. The partition's timing views and the hand-off
# read it.
$(call extracted_spef,$(1)): $(call layout_dir,$(1))/final.def flow/common/extract.tcl $(LEVEL_LEFS_$(1))
	@echo "extraction of $(1)"
	@EXTRACT_LEFS='$(LEVEL_LEFS_$(1))' \
	EXTRACT_DEF=$(call layout_dir,$(1))/final.def \
	EXTRACT_RC=$(PLATFORM)/setRC.tcl \
	EXTRACT_RULES=$(PLATFORM)/rcx_patterns.rules \
	EXTRACT_SPEF=$$@ \
	openroad -no_init -exit flow/common/extract.tcl > $(call layout_dir,$(1))/extract.log 2>&1 \
	  || { tail -n 20 $(call layout_dir,$(1))/extract.log; exit 1; }

$(call layout_dir,$(1))/$(1).png: $(call layout_dir,$(1))/$(PICTURE_STAGE).odb flow/common/picture.tcl
	@LAYOUT_DEF=$(call layout_dir,$(1))/$(PICTURE_STAGE).def \
	LAYOUT_LEFS='$(LEVEL_LEFS_$(1))' \
	LAYOUT_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(call layout_dir,$(1))/picture.log 2>&1
endef

# Physical views that each level's DEF is read with, and the cells' layouts
# that its GDS takes in.
KIT_LEFS                 := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
KIT_GDS                  := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
LEVEL_LEFS_dawlish_channel = $(KIT_LEFS)
LEVEL_LEFS_dawlish_top     = $(KIT_LEFS) $(abspath $(PARTITION_LEF)) $(PLATFORM)/lef/fakeregfile_128x64.lef

# The top's GDS takes in the partition's. The SRAMs have no layout.
GDS_EXTRA_dawlish_channel :=
GDS_EXTRA_dawlish_top     := $(BUILD)/dawlish_channel/dawlish_channel.gds

PICTURE_STAGE ?= final

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# Each corner and mode is written in a session of its own.
# Views of the final layout read its OpenROAD extraction.
view_inputs = $(BUILD)/$(1)/$(VIEW_STAGE).odb $(call level_scripts,$(1),abstract.tcl) \
              $(call constraint_files,$(1)) $(call fast_liberty,$(1)) $(call typical_liberty,$(1)) \
              $(if $(filter final,$(VIEW_STAGE)),$(call extracted_spef,$(1)))

# $(1) mode, $(2) corner, $(3) partition level
define view_rule
$(call partition_view,$(1),$(2),$(3)): $(call view_inputs,$(3))
	$$(call run_layout,$(3),abstract,VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=$(1) VIEW_CORNER=$(2),abstract_$(1)_$(2))
endef

# $(1) partition level
define partition_view_rules
$(call partition_lef,$(1)): $(call view_inputs,$(1))
	$$(call run_layout,$(1),abstract,VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=lef,abstract_lef)

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_rule,$(mode),$(corner),$(1))
))
endef

$(eval $(call partition_view_rules,$(PARTITION)))

# The top's abstract, for the chip that places it; the 1 GHz top's is made
# by the same rule (fast/fast.mk).
top_lef = $(BUILD)/$(1)/$(TOP).lef

define top_lef_rule
$(call top_lef,$(1)): $(BUILD)/$(1)/final.odb $(call level_scripts,$(1),abstract.tcl)
	$$(call run_layout,$(1),abstract,,abstract_lef)
endef

TOP_LEF := $(call top_lef,$(TOP))
$(eval $(call top_lef_rule,$(TOP)))

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

check_env = BUILD_DIR=$(call layout_dir,$(1)) \
	LEVEL=$(call flow_scripts_of,$(1)) \
	NETLIST=$(call synth_netlist,$(1)) \
	SDC_FILE=$(call FLOW_SDC,$(1)) \
	PLATFORM_DIR=$(PLATFORM) \
	CELL_LIBERTY='$(call cell_liberty,$(1))' \
	MACRO_LIBERTY='$(call MACRO_LIBERTY,$(1))' \
	PARTITION_DIR=$(call layout_dir,$(call partition_of,$(1))) \
	GRADE_SETUP=$(call grade_setup,$(1)) \
	THREADS=$(LAYOUT_THREADS)

# A failed item passes the check's target only where signoff/pending has
# its row (scripts/floorplan_pending.py), named by the level's prefix.
floorplan_row = $(or $(FLOORPLAN_ROW_$(1)),$(1).floorplan.)
FLOORPLAN_ROW_dawlish_top := floorplan.top.

# $(1) level, $(2) check log, $(3) more settings. The session's own exit
# status is not the verdict: a failed item that has its row passes, and a
# session that ends without its closing line fails the judgement.
define run_check
	@echo "floorplan check of $(1)"
	@$(3) $(call check_env,$(1)) \
	$(OPENROAD_EXE) -exit scripts/check_floorplan.tcl > $(2) 2>&1 || true; \
	grep -E '^(FAIL|PASS|  )' $(2) || true; \
	python3 scripts/floorplan_pending.py --log $(2) --row $(or $(4),$(call floorplan_row,$(1))) --pending signoff/pending > $(2:.log=.pending) \
	  || { cat $(2:.log=.pending); exit 1; }
	@cat $(2:.log=.pending)
	@grep -E '^(FAIL|PASS|  )' $(2) > $@
	@cat $(2:.log=.pending) >> $@
endef

# ---------------------------------------------------------------------------
# Hold repair and its causes
# ---------------------------------------------------------------------------

# The top's endpoints below the hold margin on the tree before repair, in
# each sign-off mode at FF and SS, and the cells that hold repair made in
# the clock stage and in the final layout, each with its group.
hold_dir      = $(BUILD)/$(1)/hold_causes
HOLD_DIR     := $(call hold_dir,$(TOP))
HOLD_MODES   := func shift
HOLD_CORNERS := FF SS
HOLD_PATHS   := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/paths_$(mode)_$(corner).csv))
HOLD_STAGES  := clock final
HOLD_BUFFERS := $(foreach stage,$(HOLD_STAGES),$(HOLD_DIR)/buffers_$(stage).csv)

$(BUILD)/$(TOP)/tree.odb: $(BUILD)/$(TOP)/clock.odb
	@test -f $@

# $(1) task, $(2) database, $(3) more settings, $(4) level (the top if
# not given)
define hold_session
	@mkdir -p $$(@D)
	@$(call check_env,$(or $(4),$(TOP))) \
	FAST_LIBERTY='$(call fast_liberty,$(or $(4),$(TOP)))' \
	HOLD_TASK=$(1) HOLD_DATABASE=$(2) HOLD_TABLE=$$@ $(3) \
	$(OPENROAD_EXE) -exit scripts/hold_causes.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	@tail -n 1 $$(basename $$@).log
endef

# $(1) mode, $(2) corner, $(3) top level, $(4) table name, $(5) database,
# $(6) its extraction (the placement's estimate if none), $(7) more
# settings
define hold_paths_rule
$(call hold_dir,$(3))/$(4)_$(1)_$(2).csv: $(5) $(6) scripts/hold_causes.tcl $(call partition_libs,$(call partition_of,$(3))) constraints/$(3).$(1).sdc
	$(call hold_session,paths,$(5),HOLD_MODE=$(1) HOLD_CORNER=$(2) $(if $(6),HOLD_SPEF=$(6)) $(7),$(3))
endef

# $(1) stage, $(2) top level; the 1 GHz top's are made by it too
# (fast/fast.mk).
define hold_buffers_rule
$(call hold_dir,$(2))/buffers_$(1).csv: $(BUILD)/$(2)/$(1).odb scripts/hold_causes.tcl
	$(call hold_session,buffers,$(BUILD)/$(2)/$(1).odb,,$(2))
endef

$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_paths_rule,$(mode),$(corner),$(TOP),paths,$(BUILD)/$(TOP)/tree.odb))))
$(foreach stage,$(HOLD_STAGES),$(eval $(call hold_buffers_rule,$(stage),$(TOP))))

$(HOLD_DIR)/report.txt: $(HOLD_PATHS) $(HOLD_BUFFERS) scripts/hold_report.py
	python3 scripts/hold_report.py --dir $(HOLD_DIR) > $@
	@cat $@

hold-causes: $(HOLD_DIR)/report.txt

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

floorplan: $(call layout_dir,$(LEVEL))/floorplan.odb

# A grade's settings come from an include after this one, so they are
# read in the second expansion.
place: $(call layout_dir,$(LEVEL))/place.odb $$(PLACE_CHECK_$(LEVEL))

check-floorplan: $(call layout_dir,$(LEVEL))/check.txt

# The cells that placement added, by cause.
placement-causes: $(call layout_dir,$(LEVEL))/place.odb scripts/placement_causes.tcl
	@CAUSES_DATABASE=$< $(OPENROAD_EXE) -exit scripts/placement_causes.tcl 2>&1 | grep -vE '^\[|^read |generated-by'

# The top's floorplan check, seen to fail on a copy with one SRAM turned.
check-floorplan-fault: $(call layout_dir,$(TOP))/place.odb tests/floorplan/turned_sram.tcl scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/checks/floorplan_fault
	@FAULT_SOURCE=$< FAULT_DATABASE=$(BUILD)/checks/floorplan_fault/place.odb \
	$(OPENROAD_EXE) -exit tests/floorplan/turned_sram.tcl > $(BUILD)/checks/floorplan_fault/fault.log 2>&1
	@echo "floorplan check of $(TOP) with u_sram1 turned"
	@! CHECK_DATABASE=$(BUILD)/checks/floorplan_fault/place.odb $(call check_env,$(TOP)) \
	$(OPENROAD_EXE) -exit scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_fault/check.log 2>&1
	@grep '^FAIL macros.orientation' $(BUILD)/checks/floorplan_fault/check.log

clock: $(call layout_dir,$(LEVEL))/clock.odb

route: $(call layout_dir,$(LEVEL))/route.odb

final: $(call layout_dir,$(LEVEL))/final.odb

gds: $(call layout_dir,$(LEVEL))/$$(call design_of,$(LEVEL)).gds

# An edit round: make eco ECO_SCRIPT=FILE [ECO_FROM=STAGE] runs the script
# on that stage's database and writes the eco stage beside it.
ECO_FROM ?= place
eco:
	@test -n "$(ECO_SCRIPT)" || { echo "eco needs ECO_SCRIPT"; exit 1; }
	ECO_FROM=$(ECO_FROM) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) $(MAKE) --no-print-directory eco-run

eco-run:
	$(call run_layout,$(LEVEL),eco)

abstract: $(call partition_views,$(LEVEL))

views: $(call partition_lef,$(LEVEL)) $(call partition_libs,$(LEVEL))

picture: $(call layout_dir,$(LEVEL))/$(LEVEL).png

layout: place final gds picture $$(if $$(filter $(PARTITION) $$(FAST_PARTITION),$(LEVEL)),views)
