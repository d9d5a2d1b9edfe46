# ===========================================================================
# eco.mk : release 1.2, the realigner's window as an ECO on the routed top
# ===========================================================================

# Included by the top Makefile after the layout and tool includes. The frozen
# RTL, model and testbench stay as they are; the ECO's changes stand as
# patches in this folder, applied to copies under ECO_DIR.

.PHONY: eco-all eco-fault eco-bench-fault eco-check-floorplan eco-sources eco-synth eco-layout eco-arrivals eco-equivalence handoff-eco eco-checks

ECO_NAME    := dawlish_top_eco
ECO_DIR     := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Everything that the patches apply to is copied, with the patches' own
# content, so that a changed source or patch renews the copy.
ECO_ORIGINALS := $(sort $(wildcard rtl/*/*.v model/*.sv tb/*.sv tb/cells/*.v))

$(ECO_SRC)/inputs.sha256: FORCE $(ECO_ORIGINALS) $(ECO_PATCHES)
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),patch -p1)

# $(1) folder of the copies, $(2) patches in the order they apply
define patched_copy
	@rm -rf $(1)/rtl $(1)/model $(1)/tb
	@mkdir -p $(1)
	@cp -r rtl model tb $(1)/
	@for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1) < $$patch > /dev/null \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
endef

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@echo "patches of $(ECO_NAME): $(notdir $(ECO_PATCHES))"
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-sources: $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The same script and settings as the top's, on the patched copies.
DESIGN_OF_$(ECO_NAME)  := $(TOP)
RTL_FILES_$(ECO_NAME)  := $(addprefix $(ECO_SRC)/,$(RTL_FILES_$(TOP)))
BLACKBOXES_$(ECO_NAME) := $(BLACKBOXES_$(TOP))
MACROS_$(ECO_NAME)     := $(MACROS_$(TOP))
CLOCKS_$(ECO_NAME)     := $(CLOCKS_$(TOP))

$(RTL_FILES_$(ECO_NAME)): $(ECO_SRC)/applied
	@test -f $@

$(eval $(call synthesis_rule,$(ECO_NAME)))

eco-synth: $(call synth_netlist,$(ECO_NAME))

# ---------------------------------------------------------------------------
# Changed cones
# ---------------------------------------------------------------------------

# The registers whose next state differs between the two synthesized
# netlists, and the gates that the patched netlist adds before them, as
# edits on release 1.1's routed top.
ECO_START   := $(BUILD)/$(TOP)/final
ECO_LIBERTY := $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(TOP)) $(call view_name,flow,SS)

$(ECO_DIR)/patch.tcl: $(call synth_netlist,$(TOP)) $(call synth_netlist,$(ECO_NAME)) $(ECO_START).v \
    scripts/eco_cones.py scripts/netlist.py $(ECO_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --top $(TOP) \
	  --old $(call synth_netlist,$(TOP)) --new $(call synth_netlist,$(ECO_NAME)) --routed $(ECO_START).v \
	  --liberty $(ECO_LIBERTY) --layout-outputs $(SCAN_OUTPUTS) \
	  --patch $@ --report $(ECO_DIR)/cones.rpt > $(ECO_DIR)/cones.log \
	  || { cat $(ECO_DIR)/cones.log; exit 1; }
	@sed -n '1,/^new cells/p' $(ECO_DIR)/cones.rpt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# The ECO starts from release 1.1's final database. The edit stage writes
# the routed database, and the top's routed repair and finish follow.
$(ECO_DIR)/start.odb: $(ECO_START).odb
	@mkdir -p $(@D)
	cp $< $@

ECO_EDIT_SCRIPTS := flow/dawlish_top_eco/edit.tcl $(call route_scripts,$(TOP))

$(ECO_DIR)/route.odb: $(ECO_DIR)/start.odb $(ECO_DIR)/patch.tcl $(ECO_EDIT_SCRIPTS)
	$(call run_layout,$(ECO_NAME),edit,ECO_PATCH=$(ECO_DIR)/patch.tcl)
	@tail -n 1 $(ECO_DIR)/edit.log
	@cat $(ECO_DIR)/route.figures

$(ECO_DIR)/route_eco.odb: $(ECO_DIR)/route.odb flow/dawlish_top_eco/route_eco.tcl $(call route_eco_scripts,$(TOP))
	$(call run_layout,$(ECO_NAME),route_eco)
	@cat $(ECO_DIR)/route_eco.figures

$(ECO_DIR)/final.odb: $(ECO_DIR)/route_eco.odb flow/dawlish_top_eco/final.tcl $(call final_scripts,$(TOP))
	$(call run_layout,$(ECO_NAME),final,FINAL_FROM=route_eco)
	@cat $(ECO_DIR)/final.figures

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	@test -f $@

# ---------------------------------------------------------------------------
# Arrivals and slack against the start
# ---------------------------------------------------------------------------

# Both layouts are timed on their sign-off extraction in each sign-off mode
# at SS and FF: every register's, partition's and SRAM's clock pin arrival,
# and every endpoint's setup and hold slack.
ECO_COMPARE_MODES   := func shift
ECO_COMPARE_CORNERS := SS FF
ECO_COMPARE_NAMES   := $(foreach mode,$(ECO_COMPARE_MODES),$(foreach corner,$(ECO_COMPARE_CORNERS),$(mode)_$(corner)))
ECO_ARRIVALS        := $(ECO_DIR)/arrivals

# $(1) start or eco, $(2) mode_corner, $(3) database without its suffix,
# $(4) folder of the tables, $(5) the level whose settings time it
define arrival_rule
$(4)/$(1)_$(2).csv: $(3).odb $(3).spef scripts/eco_arrivals.tcl $(call partition_libs,$(call partition_of,$(5))) \
    constraints/$(call constraints_of,$(5)).$(word 1,$(subst _, ,$(2))).sdc
	@mkdir -p $$(@D)
	@$(call check_env,$(5)) \
	FAST_LIBERTY='$(call fast_liberty,$(5))' \
	ARRIVAL_DATABASE=$(3).odb ARRIVAL_SPEF=$(3).spef ARRIVAL_TABLE=$$@ \
	ARRIVAL_MODE=$(word 1,$(subst _, ,$(2))) ARRIVAL_CORNER=$(word 2,$(subst _, ,$(2))) \
	$(OPENROAD_EXE) -exit scripts/eco_arrivals.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	@tail -n 1 $$(basename $$@).log
endef

$(foreach name,$(ECO_COMPARE_NAMES),$(eval $(call arrival_rule,start,$(name),$(ECO_START),$(ECO_ARRIVALS),$(TOP))))
$(foreach name,$(ECO_COMPARE_NAMES),$(eval $(call arrival_rule,eco,$(name),$(ECO_DIR)/final,$(ECO_ARRIVALS),$(TOP))))

$(ECO_START).spef $(ECO_DIR)/final.spef: %.spef: %.odb
	@test -f $@

$(ECO_DIR)/arrivals.rpt: $(foreach name,$(ECO_COMPARE_NAMES),$(ECO_ARRIVALS)/start_$(name).csv $(ECO_ARRIVALS)/eco_$(name).csv) \
    scripts/eco_compare.py
	python3 scripts/eco_compare.py --names $(ECO_COMPARE_NAMES) \
	  --start $(foreach name,$(ECO_COMPARE_NAMES),$(ECO_ARRIVALS)/start_$(name).csv) \
	  --eco $(foreach name,$(ECO_COMPARE_NAMES),$(ECO_ARRIVALS)/eco_$(name).csv) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-arrivals: $(ECO_DIR)/arrivals.rpt

# ---------------------------------------------------------------------------
# Layout, abstract and picture
# ---------------------------------------------------------------------------

# The top's GDS, made as layout.mk makes it, from the ECO's final DEF.
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/final.odb flow/common/gds.py $(GDS_EXTRA_$(TOP))
	@echo "GDS of $(ECO_NAME)"
	@cd $(ECO_DIR) && \
	GDS_TOP=$(TOP) \
	GDS_DEF=final.def \
	GDS_OUT=$(TOP).gds \
	GDS_LEFS='$(LEVEL_LEFS_$(TOP))' \
	GDS_CELLS='$(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(abspath $(GDS_EXTRA_$(TOP)))' \
	GDS_LAYER_MAP=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_ALLOW_EMPTY='fakeregfile_.*' \
	klayout -zz -r $(abspath flow/common/gds.py) > gds.log 2>&1 \
	  || { tail -n 30 gds.log; exit 1; }

$(ECO_DIR)/$(TOP).lef: $(ECO_DIR)/final.odb flow/dawlish_top_eco/abstract.tcl flow/dawlish_top/abstract.tcl
	$(call run_layout,$(ECO_NAME),abstract,,abstract_lef)

$(ECO_DIR)/$(TOP).png: $(ECO_DIR)/final.odb flow/common/picture.tcl
	@LAYOUT_DEF=$(ECO_DIR)/final.def \
	LAYOUT_LEFS='$(LEVEL_LEFS_$(TOP))' \
	LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(ECO_DIR)/picture.log 2>&1

eco-layout: $(ECO_DIR)/final.odb $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).lef $(ECO_DIR)/$(TOP).png

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The ECO's routed netlist against the patched RTL. Fill, decap and tap
# cells, which have no pins and no timing view, are left out of the copy.
FLOW_NETLIST_$(ECO_NAME) := $(ECO_DIR)/equivalence_netlist.v

$(ECO_DIR)/equivalence_netlist.v: $(ECO_DIR)/final.v
	grep -vE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< > $@

$(eval $(call equivalence_rule,$(ECO_NAME)))

eco-equivalence: $(call equivalence_dir,$(ECO_NAME))/pass

# ---------------------------------------------------------------------------
# Hand-off and checks
# ---------------------------------------------------------------------------

# The hand-off and the own checks of release 1.2 run as release 1.1's do,
# with the ECO's top in place of the frozen one and the partition as it
# stands, in folders of their own.
ECO_HANDOFF_DIR := $(BUILD)/handoff_eco
ECO_CHECK_DIR   := $(BUILD)/checks_eco
ECO_RELEASE     := Release 1.2. The top views are those of the ECO on the final top of release 1.1 \
                   (build/$(TOP)/final.odb), which sets the start window of the block realigner \
                   to 120 cycles in place of 96 (eco/rtl.patch), made by the stages in flow/dawlish_top_eco. \
                   The partition views are those of the partition of release 1.1, with the channel as release 1.6 mends it.
ECO_SETTINGS    := HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                   HANDOFF_TOP_DIR=$(ECO_DIR) \
                   HANDOFF_TOP_SPEF=$(ECO_DIR)/final.spef \
                   HANDOFF_RELEASE='$(ECO_RELEASE)' \
                   CHECK_DIR=$(ECO_CHECK_DIR) \
                   CHECK_SYNTH_$(TOP)=$(call synth_netlist,$(ECO_NAME)) \
                   IR_REPORTS='$(BUILD)/signoff/$(PARTITION)/report.json $(BUILD)/signoff/$(ECO_NAME)/report.json'

handoff-eco: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).lef
	$(MAKE) --no-print-directory handoff $(ECO_SETTINGS)

eco-checks: handoff-eco eco-fault eco-bench-fault
	$(MAKE) --no-print-directory -k check-scan check-xprop check-slvt check-flat-timing check-forwarded-clock check-ir $(ECO_SETTINGS)

# ---------------------------------------------------------------------------
# All of the ECO
# ---------------------------------------------------------------------------

eco-all: eco-layout eco-equivalence eco-arrivals

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

# The top's floorplan check on the ECO's routed database before fill,
# which keeps release 1.1's floorplan and so its start below the
# specification's 52 %. It fails on that item alone, whose row is in
# signoff/pending.
$(ECO_DIR)/check.txt: $(ECO_DIR)/route.odb scripts/check_floorplan.tcl scripts/floorplan_pending.py signoff/pending
	$(call run_check,$(TOP),$(ECO_DIR)/check.log,CHECK_DATABASE=$(ECO_DIR)/route.odb,$(ECO_NAME).floorplan.)

eco-check-floorplan: $(ECO_DIR)/check.txt

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The ECO's checks, each seen to fail on a bad input: the cone comparison
# on two equal netlists, the slack comparison on an ECO table with one hold
# miss, and the arrival table on a copy of the ECO's layout with one
# register's clock pin cut.
ECO_FAULT_DIR := $(ECO_CHECK_DIR)/eco_fault

eco-fault: $(ECO_DIR)/arrivals.rpt tests/eco/fail_one_hold.py tests/eco/cut_one_clock.tcl
	@mkdir -p $(ECO_FAULT_DIR)
	@echo "cone comparison of the frozen netlist with itself"
	@! python3 scripts/eco_cones.py --top $(TOP) \
	  --old $(call synth_netlist,$(TOP)) --new $(call synth_netlist,$(TOP)) --routed $(ECO_START).v \
	  --liberty $(ECO_LIBERTY) --layout-outputs $(SCAN_OUTPUTS) \
	  --patch $(ECO_FAULT_DIR)/patch.tcl --report $(ECO_FAULT_DIR)/cones.rpt > $(ECO_FAULT_DIR)/cones.log 2>&1
	@grep "no register's next state differs" $(ECO_FAULT_DIR)/cones.log
	@echo "slack comparison with one hold miss in the ECO's func FF table"
	@python3 tests/eco/fail_one_hold.py $(ECO_ARRIVALS)/eco_func_FF.csv $(ECO_FAULT_DIR)/eco_func_FF.csv
	@! python3 scripts/eco_compare.py --names func_FF --start $(ECO_ARRIVALS)/start_func_FF.csv \
	  --eco $(ECO_FAULT_DIR)/eco_func_FF.csv > $(ECO_FAULT_DIR)/compare.log 2>&1
	@grep "endpoints fail hold" $(ECO_FAULT_DIR)/compare.log
	@echo "arrival table of the ECO's layout with one register's clock pin cut"
	@CUT_DATABASE=$(ECO_DIR)/final.odb CUT_OUT=$(ECO_FAULT_DIR)/cut_clock.odb \
	$(OPENROAD_EXE) -exit tests/eco/cut_one_clock.tcl > $(ECO_FAULT_DIR)/cut_clock.log 2>&1 \
	  || { tail -n 20 $(ECO_FAULT_DIR)/cut_clock.log; exit 1; }
	@tail -n 1 $(ECO_FAULT_DIR)/cut_clock.log
	@! $(call check_env,$(TOP)) \
	FAST_LIBERTY='$(FAST_LIBERTY)' \
	ARRIVAL_DATABASE=$(ECO_FAULT_DIR)/cut_clock.odb ARRIVAL_SPEF=$(ECO_DIR)/final.spef \
	ARRIVAL_TABLE=$(ECO_FAULT_DIR)/cut_func_SS.csv ARRIVAL_MODE=func ARRIVAL_CORNER=SS \
	$(OPENROAD_EXE) -exit scripts/eco_arrivals.tcl > $(ECO_FAULT_DIR)/cut_arrivals.log 2>&1
	@grep "that no clock reaches" $(ECO_FAULT_DIR)/cut_arrivals.log

# ---------------------------------------------------------------------------
# The new tests on faulty copies
# ---------------------------------------------------------------------------

# The testbench patch's new cases in test=bubbles and test=backpressure run
# on the patched RTL, where both must pass, and on three faulty copies, each
# of which must end at least one of them on the bench's own fail verdict:
# release 1.1's RTL (a window of 96) and the patched RTL with a window of
# 119 and of 121. A run that ends without a verdict fails this target.
ECO_BENCH_DIR      := $(ECO_CHECK_DIR)/eco_bench
ECO_BENCH_TESTS    := bubbles backpressure
ECO_BENCH_FAULTS   := frozen window119 window121
ECO_BENCH_RTL_patched   := $(ECO_SRC)
ECO_BENCH_RTL_frozen    := .
ECO_BENCH_RTL_window119 := $(ECO_BENCH_DIR)/window119/src
ECO_BENCH_RTL_window121 := $(ECO_BENCH_DIR)/window121/src

$(ECO_BENCH_DIR)/window%/src/applied: $(ECO_SRC)/applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(@D)/
	@sed -i "s/START_WINDOW = 7'd120;/START_WINDOW = 7'd$*;/" $(@D)/rtl/top/block_realigner.v
	@grep -q "START_WINDOW = 7'd$*;" $(@D)/rtl/top/block_realigner.v \
	  || { echo "FAIL eco_bench.window$* the copy's window was not set"; exit 1; }
	@touch $@

# One test of the top's testbench: $(1) run folder, $(2) copy of the
# sources whose model and bench run, $(3) test, $(4) more plusargs, and
# $(5) netlists in place of the copy's RTL
bench_files_in = $(addprefix $(1)/,$(sort $(wildcard model/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/*.sv)))

define bench_run
RUN_DIR=$(1) \
RUN_NAME=$(notdir $(1)) \
BENCH_TOP=dawlish_tb \
BENCH_FILES='$(call bench_files_in,$(2))' \
NETLISTS='$(or $(5),$(addprefix $(2)/,$(RTL_FILES_$(TOP))))' \
MACRO_MODELS='$(MACRO_MODELS_$(TOP))' \
SEED=1 \
TEST=$(3) \
PLUSARGS='$(4)' \
PLATFORM_DIR=$(PLATFORM) \
SIMULATOR=$(SIMULATOR) \
SIM_THREADS=$(SIM_THREADS) \
$(BENCH_SIMULATION)
endef

eco_bench_run = $(call bench_run,$(ECO_BENCH_DIR)/$(1).$(2),$(ECO_SRC),$(2),,$(addprefix $(ECO_BENCH_RTL_$(1))/,$(RTL_FILES_$(TOP))))

define eco_bench_caught
caught=0; \
$(foreach test,$(ECO_BENCH_TESTS),$(call eco_bench_run,$(1),$(test)) && code=0 || code=$$?; \
  if [ $$code -eq 1 ]; then caught=1; elif [ $$code -ne 0 ]; then status=1; fi; ) \
if [ $$caught -eq 1 ]; then echo "PASS eco_bench.$(1)  the new tests fail on this faulty copy, as intended"; \
else echo "FAIL eco_bench.$(1)  the new tests pass on this faulty copy"; status=1; fi;
endef

eco-bench-fault: $(ECO_SRC)/applied $(ECO_BENCH_RTL_window119)/applied $(ECO_BENCH_RTL_window121)/applied \
    $(BENCH_SIMULATION)
	@status=0; \
	$(foreach test,$(ECO_BENCH_TESTS),$(call eco_bench_run,patched,$(test)) || status=1; ) \
	$(foreach fault,$(ECO_BENCH_FAULTS),$(call eco_bench_caught,$(fault))) \
	exit $$status
