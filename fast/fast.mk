# ===========================================================================
# fast.mk : release 1.3, the 1 GHz speed grade of both levels
# ===========================================================================

# Included by the top Makefile after the ECO's include. The grade's function
# is release 1.2's: the RTL, model and testbench with every patch in eco/,
# and then the grade's own patches in this folder, applied to copies under
# FAST_SRC. The frozen sources and release 1.2's copies stay as they are.

.PHONY: fast-sources fast-synth fast-equivalence fast-check-area fast-area-fault fast-bench-neutral fast-bench-fault fast-bench-netlist fast-all fast-checks \
        fast-check-floorplan-top fast-leakage fast-spares fast-spares-fault fast-stage-cells fast-stage-cells-fault fast-hold-groups fast-hold-causes fast-hold-margin fast-port-clock fast-placed-paths handoff-fast fast-own-checks fast-layout fast-lef fast-lef-fault fast-slvt fast-slvt-fault \
        fast-slvt-cells fast-slvt-cells-fault

FAST_PARTITION := dawlish_channel_fast
FAST_TOP       := dawlish_top_fast
FAST_LEVELS    := $(FAST_PARTITION) $(FAST_TOP)
FAST_SRC       := $(BUILD)/fast/src
FAST_CHECK_DIR := $(BUILD)/checks_fast
FAST_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard fast/*.patch))

$(FAST_SRC)/inputs.sha256: FORCE $(ECO_ORIGINALS) $(FAST_PATCHES)
	$(call content_stamp,$(ECO_ORIGINALS) $(FAST_PATCHES),patch -p1)

$(FAST_SRC)/applied: $(FAST_SRC)/inputs.sha256
	@echo "patches of the 1 GHz grade: $(FAST_PATCHES)"
	$(call patched_copy,$(FAST_SRC),$(FAST_PATCHES))

fast-sources: $(FAST_SRC)/applied

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script and cell libraries of release 1.2 at the grade's constraints.
# SLVT is left to the layout's repair, where it goes by slack: given to
# synthesis too, it saved 1 % of the partition's area and left every slack
# figure worse (run record 24).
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
# Layout
# ---------------------------------------------------------------------------

# Each level of the grade runs the 850 MHz level's stage scripts with its
# own setup read last (flow/<level>/setup.tcl), in its own build folder.
# The layout may also take SLVT cells, which its repair spends by slack;
# synthesis keeps to RVT and LVT.
FAST_CELL_LIBERTY := $(CELL_LIBERTY) $(call kit_liberty,SLVT)
FAST_KIT_LEFS     := $(KIT_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

FLOW_SCRIPTS_$(FAST_PARTITION) := $(PARTITION)
FLOW_SCRIPTS_$(FAST_TOP)       := $(TOP)
PARTITION_OF_$(FAST_TOP)       := $(FAST_PARTITION)

$(foreach level,$(FAST_LEVELS),$(eval CELL_LIBERTY_$(level) := $(FAST_CELL_LIBERTY)))
$(foreach level,$(FAST_LEVELS),$(eval KIT_GDS_MORE_$(level) := $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds))

LEVEL_LEFS_$(FAST_PARTITION) = $(FAST_KIT_LEFS)
LEVEL_LEFS_$(FAST_TOP)       = $(FAST_KIT_LEFS) $(abspath $(call partition_lef,$(FAST_PARTITION))) \
                               $(PLATFORM)/lef/fakeregfile_128x64.lef

EXTRA_VIEWS_$(FAST_PARTITION) :=
EXTRA_VIEWS_$(FAST_TOP)       := $(call partition_views,$(FAST_PARTITION))
GDS_EXTRA_$(FAST_PARTITION)   :=
GDS_EXTRA_$(FAST_TOP)         := $(call layout_dir,$(FAST_PARTITION))/$(PARTITION).gds
FINAL_FROM_$(FAST_PARTITION)  := route
FINAL_FROM_$(FAST_TOP)        := route_eco
PLACE_CHECK_$(FAST_PARTITION) := $(call layout_dir,$(FAST_PARTITION))/check.txt
PLACE_CHECK_$(FAST_TOP)       :=

$(foreach level,$(FAST_LEVELS),$(eval $(call layout_rules,$(level))))
$(eval $(call partition_view_rules,$(FAST_PARTITION)))

# ---------------------------------------------------------------------------
# The top's floorplan check
# ---------------------------------------------------------------------------

# The top's floorplan check on the grade's placed top. The grade keeps
# release 1.1's floorplan and so its start below the specification's 52 %:
# the check fails on that item (signoff/pending) and passes every other.
fast-check-floorplan-top: $(call layout_dir,$(FAST_TOP))/check.txt

# ---------------------------------------------------------------------------
# Hold repair by group
# ---------------------------------------------------------------------------

# The cells that hold repair made at the grade's top, in the clock stage and
# in the final layout, each with the group of the endpoints that it feeds,
# counted by group beside release 1.1's top (layout.mk's hold-causes).
FAST_HOLD_DIR := $(call hold_dir,$(FAST_TOP))

$(foreach stage,$(HOLD_STAGES),$(eval $(call hold_buffers_rule,$(stage),$(FAST_TOP))))

# One line a stage and group: release 1.1's count, then the grade's.
FAST_HOLD_TABLES := $(foreach stage,$(HOLD_STAGES),$(HOLD_DIR)/buffers_$(stage).csv $(FAST_HOLD_DIR)/buffers_$(stage).csv)

$(FAST_HOLD_DIR)/groups.txt: $(FAST_HOLD_TABLES)
	@for stage in $(HOLD_STAGES); do \
	  for table in $(HOLD_DIR)/buffers_$$stage.csv $(FAST_HOLD_DIR)/buffers_$$stage.csv; do \
	    test "$$(head -n 1 $$table)" = "buffer,master,endpoints,groups" || { echo "FAIL fast_hold $$table has no header"; exit 1; }; \
	  done; \
	  awk -F, -v stage=$$stage \
	    'FNR == 1 { file++; next } { count[$$4, file]++; groups[$$4] = 1; total[file]++ } \
	     END { for (group in groups) printf "%-6s %-22s %6d %6d\n", stage, group, count[group, 1], count[group, 2]; \
	           printf "%-6s %-22s %6d %6d\n", stage, "all", total[1], total[2] }' \
	    $(HOLD_DIR)/buffers_$$stage.csv $(FAST_HOLD_DIR)/buffers_$$stage.csv | sort -k1,1 -k3,3nr; \
	done > $@
	@echo "stage  group                   1.1  grade"
	@cat $@

fast-hold-groups: $(FAST_HOLD_DIR)/groups.txt

# The causes at the grade's top, cell by cell: the stage that added each
# hold cell (clock stage, setup repair on global routes, route stage, routed
# ECO), its endpoints' slack before repair in each mode at FF and SS (at the
# tree on the placement's wires, and on the extracted wires before the
# route stage's repair) with both clock arrivals, and the cells on the
# repaired endpoints' shortest paths that setup repair made faster. Every
# endpoint under 60 ps of hold is tabled, so that each repaired one is.
FAST_HOLD_LIMIT   := 60
FAST_HOLD_STAGES  := clock global_route route route_eco final
FAST_MASTER_DBS   := tree clock global_route route_detailed route final
FAST_PATH_MODES   := func shift

$(foreach stage,global_route route_detailed,$(call layout_dir,$(FAST_TOP))/$(stage).odb): $(call layout_dir,$(FAST_TOP))/route.odb
	@test -f $@
$(call layout_dir,$(FAST_TOP))/route_detailed.spef: $(call layout_dir,$(FAST_TOP))/route.odb
	@test -f $@
$(call layout_dir,$(FAST_TOP))/tree.odb: $(call layout_dir,$(FAST_TOP))/clock.odb
	@test -f $@

$(foreach stage,global_route route route_eco,$(eval $(call hold_buffers_rule,$(stage),$(FAST_TOP))))
$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_paths_rule,$(mode),$(corner),$(FAST_TOP),paths,$(call layout_dir,$(FAST_TOP))/tree.odb,,HOLD_LIMIT=$(FAST_HOLD_LIMIT)))))
$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_paths_rule,$(mode),$(corner),$(FAST_TOP),detailed,$(call layout_dir,$(FAST_TOP))/route_detailed.odb,$(call layout_dir,$(FAST_TOP))/route_detailed.spef,HOLD_LIMIT=$(FAST_HOLD_LIMIT)))))

define fast_masters_rule
$(FAST_HOLD_DIR)/masters_$(1).csv: $(call layout_dir,$(FAST_TOP))/$(1).odb scripts/hold_causes.tcl
	$(call hold_session,masters,$(call layout_dir,$(FAST_TOP))/$(1).odb,,$(FAST_TOP))
endef
$(foreach stage,$(FAST_MASTER_DBS),$(eval $(call fast_masters_rule,$(stage))))

$(FAST_HOLD_DIR)/endpoints.txt: $(FAST_HOLD_DIR)/buffers_final.csv scripts/hold_report.py
	python3 scripts/hold_report.py --endpoints $< > $@

define fast_path_cells_rule
$(FAST_HOLD_DIR)/path_cells_$(1)_FF.csv: $(call layout_dir,$(FAST_TOP))/final.odb $(call extracted_spef,$(FAST_TOP)) \
    $(FAST_HOLD_DIR)/endpoints.txt scripts/hold_causes.tcl constraints/$(FAST_TOP).$(1).sdc
	$(call hold_session,path_cells,$(call layout_dir,$(FAST_TOP))/final.odb,HOLD_MODE=$(1) HOLD_CORNER=FF \
	  HOLD_SPEF=$(call extracted_spef,$(FAST_TOP)) HOLD_ENDPOINTS=$(FAST_HOLD_DIR)/endpoints.txt,$(FAST_TOP))
endef
$(foreach mode,$(FAST_PATH_MODES),$(eval $(call fast_path_cells_rule,$(mode))))

FAST_CAUSE_TABLES := $(foreach stage,$(FAST_HOLD_STAGES),$(FAST_HOLD_DIR)/buffers_$(stage).csv) \
    $(foreach kind,paths detailed,$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(FAST_HOLD_DIR)/$(kind)_$(mode)_$(corner).csv))) \
    $(foreach stage,$(FAST_MASTER_DBS),$(FAST_HOLD_DIR)/masters_$(stage).csv) \
    $(foreach mode,$(FAST_PATH_MODES),$(FAST_HOLD_DIR)/path_cells_$(mode)_FF.csv)

$(FAST_HOLD_DIR)/causes.txt: $(FAST_CAUSE_TABLES) scripts/hold_report.py
	python3 scripts/hold_report.py --dir $(FAST_HOLD_DIR) --cells $(FAST_HOLD_DIR)/cells.csv > $@
	@cat $@

fast-hold-causes: $(FAST_HOLD_DIR)/causes.txt

# The hold repair margin of the grade's top (its setup): each repaired
# endpoint's slack as the route stage left it, read as the flow reads it
# (both corners, the flow's constraints, the stage's extraction), against
# its least slack in either mode at FF on the final layout, read as
# sign-off reads it. The largest loss, rounded up, is the margin.
$(eval $(call hold_paths_rule,flow,FF,$(FAST_TOP),repair,$(call layout_dir,$(FAST_TOP))/route.odb,$(call layout_dir,$(FAST_TOP))/route.spef,HOLD_LIMIT=$(FAST_HOLD_LIMIT) HOLD_SESSION=flow))
$(foreach mode,$(FAST_PATH_MODES),$(eval $(call hold_paths_rule,$(mode),FF,$(FAST_TOP),final,$(call layout_dir,$(FAST_TOP))/final.odb,$(call extracted_spef,$(FAST_TOP)),HOLD_LIMIT=$(FAST_HOLD_LIMIT))))

$(call layout_dir,$(FAST_TOP))/route.spef: $(call layout_dir,$(FAST_TOP))/route.odb
	@test -f $@

$(FAST_HOLD_DIR)/margin.txt: $(FAST_HOLD_DIR)/endpoints.txt $(FAST_HOLD_DIR)/repair_flow_FF.csv \
    $(foreach mode,$(FAST_PATH_MODES),$(FAST_HOLD_DIR)/final_$(mode)_FF.csv) scripts/hold_margin.py
	python3 scripts/hold_margin.py --endpoints $(FAST_HOLD_DIR)/endpoints.txt --repair $(FAST_HOLD_DIR)/repair_flow_FF.csv \
	  --final $(foreach mode,$(FAST_PATH_MODES),$(FAST_HOLD_DIR)/final_$(mode)_FF.csv) > $@
	@cat $@

fast-hold-margin: $(FAST_HOLD_DIR)/margin.txt

# The cells that each stage of the grade's top adds and removes, by origin
# (scripts/stage_cells.py), from the floorplan to the final layout: what
# setup repair on estimated wires (the clock stage on the placement's
# wires, and global routes) adds beside
# the hold cells. A report against no limit, outside fast-checks; the
# script is seen to fail on a table without its header.
FAST_STAGE_DBS := floorplan place tree clock global_route route_detailed route route_eco final

$(foreach stage,floorplan place route_eco,$(eval $(call fast_masters_rule,$(stage))))

$(FAST_HOLD_DIR)/stage_cells.txt: $(foreach stage,$(FAST_STAGE_DBS),$(FAST_HOLD_DIR)/masters_$(stage).csv) scripts/stage_cells.py
	python3 scripts/stage_cells.py $(foreach stage,$(FAST_STAGE_DBS),$(stage)=$(FAST_HOLD_DIR)/masters_$(stage).csv) > $@
	@cat $@

fast-stage-cells: $(FAST_HOLD_DIR)/stage_cells.txt

fast-stage-cells-fault: $(FAST_HOLD_DIR)/masters_final.csv scripts/stage_cells.py
	@tail -n +2 $< > $(FAST_HOLD_DIR)/masters_headerless.csv
	@! python3 scripts/stage_cells.py final=$(FAST_HOLD_DIR)/masters_headerless.csv
	@echo "PASS fast_stage_cells_fault the count fails on a table without its header"

# The port registers' clock against the mean arrival that the port
# constraints count from, on the final layout at each corner, one corner a
# session, read as sign-off's port-register item reads it (midway between
# early and late arrival), with the pass-through's offsets.
FAST_PORT_CLOCK := $(foreach corner,SS TT FF,$(FAST_HOLD_DIR)/port_clock_$(corner).csv)

$(FAST_HOLD_DIR)/port_clock_%.csv: $(call layout_dir,$(FAST_TOP))/final.odb $(call extracted_spef,$(FAST_TOP)) scripts/port_clock.tcl
	@mkdir -p $(@D)
	@$(call check_env,$(FAST_TOP)) FAST_LIBERTY='$(call fast_liberty,$(FAST_TOP))' TYPICAL_LIBERTY='$(call typical_liberty,$(FAST_TOP))' \
	PORT_DATABASE=$< PORT_CORNER=$* PORT_WIRES=spef:$(call extracted_spef,$(FAST_TOP)) PORT_SESSION=one PORT_TABLE=$@ \
	$(OPENROAD_EXE) -exit scripts/port_clock.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	@grep '^port_clock' $(basename $@).log

fast-port-clock: $(FAST_PORT_CLOCK)

# ---------------------------------------------------------------------------
# Placed paths
# ---------------------------------------------------------------------------

# Setup paths of each partition's placement at SS before the clock tree, by
# clock and by the structures that they start and end in: the 850 MHz
# partition at 1.176 ns beside the grade's at 1.000 ns. Endpoints within
# 50 ps of failing are grouped.
placed_paths_report = $(call layout_dir,$(1))/placed_paths.rpt

define placed_paths_rule
$(call placed_paths_report,$(1)): $(call layout_dir,$(1))/place.odb scripts/placed_paths.tcl
	@echo "placed paths of $(1)"
	@$$(call check_env,$(1)) PATHS_WINDOW=50 PATHS_REPORT=$$@ \
	$$(OPENROAD_EXE) -exit scripts/placed_paths.tcl > $(call layout_dir,$(1))/placed_paths.log 2>&1 \
	  || { tail -n 20 $(call layout_dir,$(1))/placed_paths.log; exit 1; }
	@sed -n '/^clock/p' $$@
endef

$(foreach level,$(PARTITION) $(FAST_PARTITION),$(eval $(call placed_paths_rule,$(level))))

fast-placed-paths: $(foreach level,$(PARTITION) $(FAST_PARTITION),$(call placed_paths_report,$(level)))

# ---------------------------------------------------------------------------
# Partition abstract against release 1.1's
# ---------------------------------------------------------------------------

# The grade's partition drops into release 1.1's slots only if its abstract
# has the same outline and pins. The check is seen to fail on a copy of the
# grade's abstract with adc_data[0] moved by one M5 track (48 nm).
FAST_LEF_FAULT_DIR := $(FAST_CHECK_DIR)/lef_fault

fast-lef: $(PARTITION_LEF) $(call partition_lef,$(FAST_PARTITION)) scripts/lef_compare.py
	@python3 scripts/lef_compare.py --macro $(PARTITION) --name fast_lef $(PARTITION_LEF) $(call partition_lef,$(FAST_PARTITION))

fast-lef-fault: $(PARTITION_LEF) $(call partition_lef,$(FAST_PARTITION)) scripts/lef_compare.py tests/fast/move_lef_pin.py
	@mkdir -p $(FAST_LEF_FAULT_DIR)
	@python3 tests/fast/move_lef_pin.py --pin 'adc_data[0]' --dx 0.048 \
	  $(call partition_lef,$(FAST_PARTITION)) $(FAST_LEF_FAULT_DIR)/$(PARTITION).lef
	@! python3 scripts/lef_compare.py --macro $(PARTITION) --name fast_lef_fault $(PARTITION_LEF) \
	  $(FAST_LEF_FAULT_DIR)/$(PARTITION).lef > $(FAST_LEF_FAULT_DIR)/compare.log
	@grep -q '^FAIL fast_lef_fault.pin_shapes 1 pins' $(FAST_LEF_FAULT_DIR)/compare.log
	@echo "PASS fast_lef_fault  the comparison fails on the abstract with adc_data[0] moved, as intended"

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# Each level's routed netlist against 32 % SLVT, with release 1.2's levels
# beside them. The count is seen to fail on a copy of the grade's routed
# partition with every RVT cell taken as its SLVT twin.
FAST_SLVT_FAULT_DIR := $(FAST_CHECK_DIR)/slvt_fault
FAST_SLVT_LEVELS    := $(FAST_LEVELS) $(PARTITION) $(ECO_NAME)

fast-slvt: $(foreach level,$(FAST_SLVT_LEVELS),$(call layout_dir,$(level))/final.v) scripts/vt_share.py
	@status=0; \
	$(foreach level,$(FAST_SLVT_LEVELS),python3 scripts/vt_share.py --level $(level) --limit $(SLVT_LIMIT) $(call layout_dir,$(level))/final.v || status=1;) \
	exit $$status

fast-slvt-fault: $(call layout_dir,$(FAST_PARTITION))/final.v scripts/vt_share.py
	@mkdir -p $(FAST_SLVT_FAULT_DIR)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(FAST_SLVT_FAULT_DIR)/final.v
	@! python3 scripts/vt_share.py --level slvt_fault --limit $(SLVT_LIMIT) $(FAST_SLVT_FAULT_DIR)/final.v \
	  > $(FAST_SLVT_FAULT_DIR)/share.log
	@grep -q '^FAIL slvt.slvt_fault' $(FAST_SLVT_FAULT_DIR)/share.log
	@echo "PASS fast_slvt_fault  the share fails on the partition with every RVT cell as SLVT, as intended"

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
FAST_FAULT_DIR := $(FAST_CHECK_DIR)/fault

fast-area-fault: $(call synth_netlist,$(FAST_PARTITION))
	@mkdir -p $(FAST_FAULT_DIR)
	@sed 's/^area .*/area 3400.0/' $(call synth_dir,$(FAST_PARTITION))/results.txt > $(FAST_FAULT_DIR)/area_over.txt
	@grep -v '^area ' $(call synth_dir,$(FAST_PARTITION))/results.txt > $(FAST_FAULT_DIR)/area_missing.txt
	@! $(call fast_area_check,$(FAST_FAULT_DIR)/area_over.txt)
	@! $(call fast_area_check,$(FAST_FAULT_DIR)/area_missing.txt)
	@echo "PASS fast_area_fault  the area check fails on both bad copies, as intended"

# ---------------------------------------------------------------------------
# The grade's testbench at 1.176 ns
# ---------------------------------------------------------------------------

# At release 1.2's period the grade's patches must leave the bench as it
# was: every run of release 1.2's bench (build/dawlish_top_eco/src) and of
# the grade's (build/fast/src, with +period_ns=1.176) must print the same
# lines. Each pair of runs writes a difference file, empty when they agree.
FAST_BENCH_DIR   := $(FAST_CHECK_DIR)/bench
FAST_BENCH_TESTS := $(shell python3 -c "import json; \
  print(' '.join(arg.split('=')[1] for arg in json.load(open('designs/$(FAST_TOP).json'))['bench']['plusargs']))")

fast-bench-neutral: $(ECO_SRC)/applied $(FAST_SRC)/applied $(BENCH_SIMULATION)
	@status=0; \
	for test in $(FAST_BENCH_TESTS); do \
	  $(call bench_run,$(FAST_BENCH_DIR)/release12.$$test,$(ECO_SRC),$$test,) || status=1; \
	  $(call bench_run,$(FAST_BENCH_DIR)/grade1176.$$test,$(FAST_SRC),$$test,+period_ns=1.176) || status=1; \
	  if diff $(FAST_BENCH_DIR)/release12.$$test/bench.log $(FAST_BENCH_DIR)/grade1176.$$test/bench.log \
	       > $(FAST_BENCH_DIR)/$$test.diff 2>&1; then \
	    echo "PASS fast_bench.neutral.$$test  $$(wc -l < $(FAST_BENCH_DIR)/grade1176.$$test/bench.log) lines, as release 1.2's bench printed them"; \
	  else \
	    echo "FAIL fast_bench.neutral.$$test  the grade's bench at 1.176 ns differs from release 1.2's, see $(FAST_BENCH_DIR)/$$test.diff"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# The grade's testbench on the synthesized netlists
# ---------------------------------------------------------------------------

# All twelve tests at 1.000 ns on both synthesized netlists together, the
# top's with the partition's in its four places, from an unknown start.
# The sign-off's own netlist runs need the grade's layouts.
FAST_NETLISTS := $(call synth_netlist,$(FAST_TOP)) $(call synth_netlist,$(FAST_PARTITION))

# $(1) run folder, $(2) test, $(3) netlists
fast_netlist_run = $(call bench_run,$(1),$(FAST_SRC),$(2),+period_ns=1.0,$(3))

fast-bench-netlist: $(FAST_SRC)/applied $(FAST_NETLISTS) $(BENCH_SIMULATION)
	@status=0; \
	for test in $(FAST_BENCH_TESTS); do \
	  $(call fast_netlist_run,$(FAST_CHECK_DIR)/netlist/synth.$$test,$$test,$(FAST_NETLISTS)) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# The grade's testbench on bad inputs
# ---------------------------------------------------------------------------

# Each bad input is a copy of the grade's sources, or release 1.2's, with one
# fault, run at the grade's period or at 1.176 ns. Each named test must end
# on the bench's own fail verdict; a run without a verdict fails the target.
#   release12  release 1.2's bench, whose lanes keep 1.176 ns, at 1.000 ns
#   window119  the realigner's window at 119 cycles
#   window121  the realigner's window at 121 cycles
#   swapped    lanes 0 and 2 at each other's phase, so the skews invert
#   depth7     the lane FIFO full at 7 entries, which the drift test's
#              wander must overflow as at 850 MHz
# The netlist runs are shown failing on release 1.1's synthesized top (a
# window of 96) with the grade's partition netlist.
FAST_FAULT_BENCH := $(FAST_CHECK_DIR)/bench_fault
FAST_FAULTS      := release12 window119 window121 swapped depth7

FAST_FAULT_SOURCES_release12 := $(ECO_SRC)
FAST_FAULT_TESTS_release12   := workload backpressure bubbles fast_lane
FAST_FAULT_TESTS_window119   := bubbles backpressure
FAST_FAULT_TESTS_window121   := bubbles
FAST_FAULT_TESTS_swapped     := bubbles
FAST_FAULT_TESTS_depth7      := drift

fast_fault_sources = $(or $(FAST_FAULT_SOURCES_$(1)),$(FAST_FAULT_BENCH)/$(1)/src)

$(FAST_FAULT_BENCH)/%/src/applied: $(FAST_SRC)/applied tests/fast/lane_fifo_depth7.patch fast/fast.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb $(@D)/
	@case $* in \
	  window*) sed -i "s/START_WINDOW = 7'd120;/START_WINDOW = 7'd$(subst window,,$*);/" $(@D)/rtl/top/block_realigner.v; \
	           grep -q "START_WINDOW = 7'd$(subst window,,$*);" $(@D)/rtl/top/block_realigner.v ;; \
	  swapped) sed -i -e 's/lane_phase\[0\]  = 0.0936;/lane_phase[0]  = 0.706;/' \
	                  -e 's/lane_phase\[2\]  = 0.706;/lane_phase[2]  = 0.0936;/' $(@D)/tb/dawlish_tb.sv; \
	           grep -q 'lane_phase\[2\]  = 0.0936;' $(@D)/tb/dawlish_tb.sv ;; \
	  depth7)  patch -p1 --no-backup-if-mismatch -d $(@D) < tests/fast/lane_fifo_depth7.patch > /dev/null ;; \
	  *)       false ;; \
	esac || { echo "FAIL fast_bench_fault.$* the faulty copy was not made"; exit 1; }
	@touch $@

define fast_fault_caught
caught=1; \
$(foreach test,$(FAST_FAULT_TESTS_$(1)),\
  $(call bench_run,$(FAST_FAULT_BENCH)/$(1).$(test),$(call fast_fault_sources,$(1)),$(test),+period_ns=1.0) \
    && code=0 || code=$$?; \
  if [ $$code -ne 1 ]; then caught=0; fi; ) \
if [ $$caught -eq 1 ]; then echo "PASS fast_bench_fault.$(1)  $(FAST_FAULT_TESTS_$(1)) fail on this faulty copy at 1.000 ns, as intended"; \
else echo "FAIL fast_bench_fault.$(1)  not every one of $(FAST_FAULT_TESTS_$(1)) failed on its verdict at 1.000 ns"; status=1; fi;
endef

# The neutrality comparison on a copy that takes release 1.2's lane phases,
# 0.11, 0.47, 0.83 and 0.29, as fractions of the period, which moves them by
# 19 to 146 ps at 1.176 ns
FAST_FAULT_NEUTRAL := $(FAST_FAULT_BENCH)/neutral

$(FAST_FAULT_NEUTRAL)/src/applied: $(FAST_SRC)/applied fast/fast.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb $(@D)/
	@sed -i -e 's/lane_phase\[0\]  = 0.0936;/lane_phase[0]  = 0.11;/' -e 's/lane_phase\[1\]  = 0.4;/lane_phase[1]  = 0.47;/' \
	        -e 's/lane_phase\[2\]  = 0.706;/lane_phase[2]  = 0.83;/' -e 's/lane_phase\[3\]  = 0.247;/lane_phase[3]  = 0.29;/' $(@D)/tb/dawlish_tb.sv
	@test $$(grep -c -E 'lane_phase\[[0-3]\]  = 0\.(11|47|83|29);' $(@D)/tb/dawlish_tb.sv) -eq 4 \
	  || { echo "FAIL fast_bench_fault.neutral the faulty copy was not made"; exit 1; }
	@touch $@

FAST_FAULT_NETLISTS := $(call synth_netlist,$(TOP)) $(call synth_netlist,$(FAST_PARTITION))

fast-bench-fault: $(ECO_SRC)/applied $(foreach fault,$(filter-out release12,$(FAST_FAULTS)),$(FAST_FAULT_BENCH)/$(fault)/src/applied) \
    $(FAST_FAULT_NEUTRAL)/src/applied $(FAST_FAULT_NETLISTS) $(BENCH_SIMULATION)
	@status=0; \
	$(foreach fault,$(FAST_FAULTS),$(call fast_fault_caught,$(fault))) \
	caught=1; \
	$(foreach test,bubbles backpressure,\
	  $(call fast_netlist_run,$(FAST_FAULT_BENCH)/frozen_netlist.$(test),$(test),$(FAST_FAULT_NETLISTS)) && code=0 || code=$$?; \
	  if [ $$code -ne 1 ]; then caught=0; fi; ) \
	if [ $$caught -eq 1 ]; then echo "PASS fast_bench_fault.frozen_netlist  bubbles backpressure fail on release 1.1's synthesized top at 1.000 ns, as intended"; \
	else echo "FAIL fast_bench_fault.frozen_netlist  not every one of bubbles backpressure failed on its verdict"; status=1; fi; \
	$(call bench_run,$(FAST_FAULT_NEUTRAL)/release12.bubbles,$(ECO_SRC),bubbles,) || status=1; \
	$(call bench_run,$(FAST_FAULT_NEUTRAL)/moved.bubbles,$(FAST_FAULT_NEUTRAL)/src,bubbles,+period_ns=1.176) || status=1; \
	if diff -q $(FAST_FAULT_NEUTRAL)/release12.bubbles/bench.log $(FAST_FAULT_NEUTRAL)/moved.bubbles/bench.log > /dev/null; then \
	  echo "FAIL fast_bench_fault.neutral  moved lane phases leave test=bubbles unchanged at 1.176 ns"; status=1; \
	else \
	  echo "PASS fast_bench_fault.neutral  moved lane phases change test=bubbles at 1.176 ns, as intended"; \
	fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------------------

# Each routed level's leakage at TT, the grade's beside release 1.2's
# (release 1.1's partition and the ECO's top), which the sign-off's total
# power on its workload does not break out. A top counts its own cells and
# SRAMs; each partition's view states no leakage, so the top's line leaves
# its four partitions out, and the documents give them from the
# partition's line.
FAST_LEAKAGE        := $(FAST_CHECK_DIR)/leakage.txt
FAST_LEAKAGE_LEVELS := $(PARTITION) $(ECO_NAME) $(FAST_PARTITION) $(FAST_TOP)

leakage_netlist = $(call layout_dir,$(1))/final.v
leakage_macros  = $(if $(filter $(PARTITION),$(call design_of,$(1))),,$(call MACRO_LIBERTY,$(TOP)) \
                    $(call partition_view,flow,TT,$(if $(filter $(FAST_TOP),$(1)),$(FAST_PARTITION),$(PARTITION))))

$(FAST_LEAKAGE): $(foreach level,$(FAST_LEAKAGE_LEVELS),$(call leakage_netlist,$(level)) $(call leakage_macros,$(level))) \
    $(call corner_liberty,TT) scripts/leakage.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach level,$(FAST_LEAKAGE_LEVELS),\
	  THREADS=$(LAYOUT_THREADS) CORNER_LIBERTY='$(call corner_liberty,TT)' MACRO_LIBERTY='$(call leakage_macros,$(level))' \
	  NETLISTS=$(call leakage_netlist,$(level)) LEVEL_TOP=$(call design_of,$(level)) LEVEL_NAME=$(level) \
	  $(call timing_session,scripts/leakage.tcl,$(@D)/leakage_$(level).log) \
	    || { grep -E '^(FAIL|Error)' $(@D)/leakage_$(level).log; tail -n 3 $(@D)/leakage_$(level).log; exit 1; }; \
	  grep -E '^leakage ' $(@D)/leakage_$(level).log >> $@.new;)
	@mv -f $@.new $@
	@cat $@

fast-leakage: $(FAST_LEAKAGE)

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The 1 GHz top's spares in the final layout against the placement that
# made them: count, mix, area, leakage and clock power at TT, the distance
# from the top's own cells to the nearest spare of each type, and what the
# planned change needs near each realigner column and the top registers.
# The check is seen to fail on a copy of the final DEF with one spare moved
# by one site.
FAST_SPARES       := $(FAST_CHECK_DIR)/spares.txt
FAST_SPARES_FAULT := $(FAST_CHECK_DIR)/spares_fault
FAST_SPARE_NEAR   := 30
FAST_PERIOD_PS    := 1000

# $(1) final DEF, $(2) log
define spare_report
THREADS=$(LAYOUT_THREADS) SPARE_LEFS='$(LEVEL_LEFS_$(FAST_TOP))' SPARE_DEF=$(1) \
SPARE_PLACE_DEF=$(call layout_dir,$(FAST_TOP))/place.def SPARE_PARTITION=$(PARTITION) SPARE_SRAM=fakeregfile_128x64 \
SPARE_NEAR=$(FAST_SPARE_NEAR) SPARE_PERIOD_PS=$(FAST_PERIOD_PS) \
CORNER_LIBERTY='$(call corner_liberty,TT)' MACRO_LIBERTY='$(call leakage_macros,$(FAST_TOP))' \
$(call timing_session,scripts/spare_report.tcl,$(2))
endef

$(FAST_SPARES): $(call layout_dir,$(FAST_TOP))/final.def $(call layout_dir,$(FAST_TOP))/place.odb \
    $(call leakage_macros,$(FAST_TOP)) $(call corner_liberty,TT) scripts/spare_report.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call spare_report,$<,$(@D)/spares.log) && status=0 || status=$$?; \
	grep -vE '^\[|^read |generated-by' $(@D)/spares.log > $@.new; \
	grep -qE '^(PASS|FAIL) spares: ' $@.new || echo "FAIL spares: the session ended with status $$status before its verdict" >> $@.new; \
	cat $@.new; \
	test $$status -eq 0 && grep -q '^PASS spares: ' $@.new
	@mv -f $@.new $@

fast-spares: $(FAST_SPARES)

fast-spares-fault: $(call layout_dir,$(FAST_TOP))/final.def $(call layout_dir,$(FAST_TOP))/place.odb scripts/spare_report.tcl
	@mkdir -p $(FAST_SPARES_FAULT)
	@awk '!done && /^ *- spare_col1a_nand2_0 / { $$7 = $$7 + 54; done = 1 } { print }' $< > $(FAST_SPARES_FAULT)/final.def
	@! cmp -s $< $(FAST_SPARES_FAULT)/final.def || { echo "FAIL fast_spares_fault the faulty copy was not made"; exit 1; }
	@! $(call spare_report,$(FAST_SPARES_FAULT)/final.def,$(FAST_SPARES_FAULT)/spares.log)
	@grep -q '^FAIL spares.moved spare_col1a_nand2_0 ' $(FAST_SPARES_FAULT)/spares.log
	@echo "PASS fast_spares_fault  the check fails on the final layout with spare_col1a_nand2_0 moved by one site, as intended"

# ---------------------------------------------------------------------------
# Hand-off and own checks
# ---------------------------------------------------------------------------

# The top's abstract, for the chip that places it (layout.mk).
FAST_TOP_LEF := $(call top_lef,$(FAST_TOP))

$(eval $(call top_lef_rule,$(FAST_TOP)))

# The hand-off and the own checks of the grade run as release 1.1's do, with
# both levels' views from the grade's folders, the grade's constraints and
# the SLVT cells' abstracts, in folders of their own. The drops summed are
# those of the grade's sign-off runs.
FAST_HANDOFF_DIR := $(BUILD)/handoff_fast
FAST_OWN_DIR     := $(FAST_CHECK_DIR)/own
FAST_RELEASE     := Release 1.6, the base of the 1 GHz speed grade: the top of release 1.4 with the spare cells \
                    of release 1.5. Both levels are laid out from the synthesis of the grade (build/$(FAST_PARTITION), \
                    build/$(FAST_TOP)) in the outlines, pins, SRAM and partition places and power grid of \
                    release 1.1, with RVT, LVT and SLVT cells; the function is that of release 1.2, with the \
                    channel as release 1.6 mends it. The constraints are constraints/$(FAST_PARTITION).* and \
                    constraints/$(FAST_TOP).*.
FAST_SETTINGS    := HANDOFF_DIR=$(FAST_HANDOFF_DIR) \
                    HANDOFF_TOP_DIR=$(call layout_dir,$(FAST_TOP)) \
                    HANDOFF_TOP_SPEF=$(call extracted_spef,$(FAST_TOP)) \
                    HANDOFF_PARTITION=$(FAST_PARTITION) \
                    HANDOFF_KIT_LEFS='$(FAST_KIT_LEFS)' \
                    HANDOFF_CONSTRAINTS_$(PARTITION)=$(FAST_PARTITION) \
                    HANDOFF_CONSTRAINTS_$(TOP)=$(FAST_TOP) \
                    HANDOFF_RELEASE='$(FAST_RELEASE)' \
                    CHECK_DIR=$(FAST_OWN_DIR) \
                    CHECK_SYNTH_$(PARTITION)=$(call synth_netlist,$(FAST_PARTITION)) \
                    CHECK_SYNTH_$(TOP)=$(call synth_netlist,$(FAST_TOP)) \
                    IR_REPORTS='$(foreach level,$(FAST_LEVELS),$(BUILD)/signoff/$(level)/report.json)'

handoff-fast: $(call layout_dir,$(FAST_TOP))/$(TOP).gds $(FAST_TOP_LEF) $(call layout_dir,$(FAST_PARTITION))/$(PARTITION).gds \
    $(call partition_libs,$(FAST_PARTITION)) $(call partition_lef,$(FAST_PARTITION))
	$(MAKE) --no-print-directory handoff $(FAST_SETTINGS)

fast-own-checks: handoff-fast
	$(MAKE) --no-print-directory -k check-scan check-xprop check-flat-timing check-forwarded-clock check-ir handoff-fault $(FAST_SETTINGS)

# ---------------------------------------------------------------------------
# SLVT cells of the top
# ---------------------------------------------------------------------------

# The 1 GHz top keeps release 1.4's target of fewer than 557 SLVT cells
# (architecture, section 15, revision for release 1.5), counted on its
# routed netlist; release 1.5's metal-only ECO holds it too
# (fast-eco-slvt-cells). The count is seen to fail on a copy of the top's
# routed netlist with every RVT cell taken as its SLVT twin.
FAST_SLVT_CELLS_BELOW := 557
FAST_SLVT_CELLS_DIR   := $(FAST_CHECK_DIR)/slvt_cells_fault

fast-slvt-cells: $(call layout_dir,$(FAST_TOP))/final.v scripts/vt_share.py
	python3 scripts/vt_share.py --level $(FAST_TOP) --limit $(SLVT_LIMIT) --below $(FAST_SLVT_CELLS_BELOW) $<

fast-slvt-cells-fault: $(call layout_dir,$(FAST_TOP))/final.v scripts/vt_share.py
	@mkdir -p $(FAST_SLVT_CELLS_DIR)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(FAST_SLVT_CELLS_DIR)/final.v
	@! python3 scripts/vt_share.py --level slvt_cells_fault --limit 100 --below $(FAST_SLVT_CELLS_BELOW) \
	  $(FAST_SLVT_CELLS_DIR)/final.v > $(FAST_SLVT_CELLS_DIR)/count.log
	@grep -q '^FAIL slvt_cells.slvt_cells_fault' $(FAST_SLVT_CELLS_DIR)/count.log
	@grep -q '^PASS slvt.slvt_cells_fault' $(FAST_SLVT_CELLS_DIR)/count.log
	@echo "PASS fast_slvt_cells_fault  the count fails on the top with every RVT cell as SLVT, as intended"

# ---------------------------------------------------------------------------
# All of the grade
# ---------------------------------------------------------------------------

# Both levels laid out, the partition first since the top reads its views.
fast-layout:
	$(MAKE) --no-print-directory layout LEVEL=$(FAST_PARTITION)
	$(MAKE) --no-print-directory layout $(FAST_TOP_LEF) LEVEL=$(FAST_TOP)

fast-all: fast-synth fast-equivalence
	$(MAKE) --no-print-directory fast-layout

fast-checks: fast-check-area fast-area-fault fast-bench-neutral fast-bench-netlist fast-bench-fault \
    fast-lef fast-lef-fault fast-slvt fast-slvt-fault fast-slvt-cells fast-slvt-cells-fault fast-placed-paths fast-hold-groups fast-hold-causes fast-hold-margin \
    fast-port-clock fast-leakage fast-spares fast-spares-fault fast-own-checks
