# ===========================================================================
# checks.mk : the project's own checks beside sign-off
# ===========================================================================

include tools/checks.mk

.PHONY: checks check-scan check-xprop check-flat-timing check-forwarded-clock check-slvt check-ir fifo-crossings

CHECK_DIR := $(BUILD)/checks

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Flat timing reads the hand-off netlists and parasitics of both levels.
FLAT_NETLIST_dawlish_channel ?= $(HANDOFF_DIR)/dawlish_channel.v
FLAT_NETLIST_dawlish_top     ?= $(HANDOFF_DIR)/dawlish_top.v
FLAT_SPEF_dawlish_channel    ?= $(HANDOFF_DIR)/dawlish_channel.spef
FLAT_SPEF_dawlish_top        ?= $(HANDOFF_DIR)/dawlish_top.spef

CHECK_MODES   := func shift
CHECK_CORNERS := SS FF
CHECK_VT      := RVT LVT SLVT
SLVT_LIMIT    := 32
XPROP_SEEDS   := 1 2

# Each corner's files are named as the slow ones, because the kit ships a
# second, newer fast library of some groups that the flow does not use.
SLOW_CHECK_LIBERTY := $(call kit_liberty,$(CHECK_VT))
corner_liberty      = $(subst _SS_,_$(1)_,$(SLOW_CHECK_LIBERTY))
CHECK_LIBERTY       = $(foreach corner,$(CHECK_CORNERS),$(call corner_liberty,$(corner)))

MACRO_MODELS_dawlish_channel :=
MACRO_MODELS_dawlish_top     := macros/fakeregfile_128x64.v

# A level's netlist by the named function, with the partition's beside the
# top's. The routed netlists are those of the hand-off.
level_netlists = $(call $(2),$(1)) $(if $(filter $(TOP),$(1)),$(call $(2),$(PARTITION)))
final_netlist  = $(HANDOFF_DIR)/$(1).v

# The synthesized netlist of each level that the hand-off's routed one
# came from; release 1.2's checks name the ECO's.
check_synth_netlist = $(or $(CHECK_SYNTH_$(1)),$(call synth_netlist,$(1)))
FINAL_NETLISTS = $(foreach level,$(LEVELS),$(call final_netlist,$(level)))

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

SCAN_BENCH_TOP_dawlish_channel  := scan_channel_tb
SCAN_BENCH_TOP_dawlish_top      := scan_top_tb
XPROP_BENCH_TOP_dawlish_channel := xprop_channel_tb
XPROP_BENCH_TOP_dawlish_top     := xprop_top_tb

scan_bench  = tests/scan/scan_shifter.sv tests/scan/$(SCAN_BENCH_TOP_$(1)).sv
xprop_bench = tests/xprop/xprop_monitor.sv tests/xprop/xprop_stimulus.sv tests/xprop/$(XPROP_BENCH_TOP_$(1)).sv

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Each level's routed netlist, with the chains stitched.
define scan_run
RUN_DIR=$(CHECK_DIR)/scan/$(1) \
LEVEL=$(1) \
BENCH_TOP=$(SCAN_BENCH_TOP_$(1)) \
BENCH_FILES='$(call scan_bench,$(1))' \
NETLISTS='$(call level_netlists,$(1),final_netlist)' \
MACRO_MODELS='$(MACRO_MODELS_$(1))' \
PLATFORM_DIR=$(PLATFORM) \
SIMULATOR=$(SIMULATOR) \
SIM_THREADS=$(SIM_THREADS) \
$(SCAN_SIMULATION)
endef

check-scan: $(FINAL_NETLISTS)
	@status=0; \
	$(foreach level,$(LEVELS),$(call scan_run,$(level)) || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# Synthesized netlists, then the routed ones.
define xprop_run
RUN_DIR=$(CHECK_DIR)/xprop/$(1).$(2) \
RUN_NAME=$(1).$(2) \
BENCH_TOP=$(XPROP_BENCH_TOP_$(1)) \
BENCH_FILES='$(call xprop_bench,$(1))' \
NETLISTS='$(call level_netlists,$(1),$(3))' \
MACRO_MODELS='$(MACRO_MODELS_$(1))' \
SEEDS='$(XPROP_SEEDS)' \
PLATFORM_DIR=$(PLATFORM) \
SIMULATOR=$(SIMULATOR) \
SIM_THREADS=$(SIM_THREADS) \
$(XPROP_SIMULATION)
endef

check-xprop: $(FINAL_NETLISTS)
	@status=0; \
	$(foreach level,$(LEVELS),$(call xprop_run,$(level),synth,check_synth_netlist) || status=1;) \
	$(foreach level,$(LEVELS),$(call xprop_run,$(level),final,final_netlist) || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

check-slvt: $(FINAL_NETLISTS)
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/vt_share.py --level $(level) --limit $(SLVT_LIMIT) $(call final_netlist,$(level)) || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# One session a mode and corner, which prints its PASS and FAIL lines. A
# session that ends without its verdict fails too.
define flat_session
{ mkdir -p $(dir $(4)); \
  CHECK_MODE=$(1) \
  CHECK_CORNER=$(2) \
  TOP_NETLIST=$(FLAT_NETLIST_$(TOP)) \
  PARTITION_NETLIST=$(FLAT_NETLIST_$(PARTITION)) \
  TOP_SPEF=$(FLAT_SPEF_$(TOP)) \
  PARTITION_SPEF=$(FLAT_SPEF_$(PARTITION)) \
  CORNER_LIBERTY='$(call corner_liberty,$(2))' \
  MACRO_LIBERTY='$(call MACRO_LIBERTY,$(TOP))' \
  SDC_FILE=constraints/$(call handoff_constraints,$(TOP)).$(1).sdc \
  REPORT=$(basename $(4)).rpt \
  THREADS=$(LAYOUT_THREADS) \
  $(call timing_session,$(3),$(4)) && result=0 || result=$$?; \
  grep -E '^(PASS|FAIL|     )' $(4) || true; \
  grep -qE '^(PASS|FAIL) .*: [0-9]+ failures$$' $(4) || echo "FAIL $(notdir $(basename $(4))) session ended with status $$result, see $(4)"; \
  test $$result -eq 0 && grep -qE '^PASS .*: 0 failures$$' $(4); }
endef

check-flat-timing: $(CHECK_LIBERTY) $(FLAT_NETLIST_$(PARTITION)) $(FLAT_NETLIST_$(TOP)) \
    $(FLAT_SPEF_$(PARTITION)) $(FLAT_SPEF_$(TOP))
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),echo "flat timing, $(mode) mode, $(corner) corner"; \
	  $(call flat_session,$(mode),$(corner),scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/$(mode)_$(corner).log) || status=1;)) \
	exit $$status

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

# The lane report of the hand-off, at the slow corner in functional mode.
check-forwarded-clock: $(HANDOFF_LANES)
	@grep -E '^(PASS|FAIL)' $(CHECK_DIR)/forwarded_clocks/lanes.log

# ---------------------------------------------------------------------------
# Lane FIFO crossings
# ---------------------------------------------------------------------------

# A report for the run records, against no limit of its own: the routed
# delay of each partition's pointer and alive-flag crossings at each corner,
# beside the bound of half a period each way that the constraints set.
FIFO_LEVELS  := dawlish_channel dawlish_channel_fast
FIFO_CORNERS := SS TT FF
FIFO_DIR     := $(CHECK_DIR)/fifo_crossings

fifo_constraints = constraints/$(or $(CONSTRAINTS_OF_$(1)),$(1)).func.sdc

fifo-crossings: $(foreach corner,$(FIFO_CORNERS),$(call corner_liberty,$(corner))) \
    $(foreach level,$(FIFO_LEVELS),$(call layout_dir,$(level))/final.v $(call layout_dir,$(level))/final.spef)
	@mkdir -p $(FIFO_DIR)
	@$(foreach level,$(FIFO_LEVELS),$(foreach corner,$(FIFO_CORNERS),echo "$(level), $(corner) corner"; \
	  CORNER_LIBERTY='$(call corner_liberty,$(corner))' \
	  NETLIST=$(call layout_dir,$(level))/final.v \
	  SPEF=$(call layout_dir,$(level))/final.spef \
	  SDC_FILE=$(call fifo_constraints,$(level)) \
	  REPORT=$(FIFO_DIR)/$(level)_$(corner).rpt \
	  $(call timing_session,scripts/fifo_crossings.tcl,$(FIFO_DIR)/$(level)_$(corner).log) \
	    || { tail -n 5 $(FIFO_DIR)/$(level)_$(corner).log; exit 1; }; \
	  grep -E '^(write way|read  way|both ways)' $(FIFO_DIR)/$(level)_$(corner).log;))

# ---------------------------------------------------------------------------
# All
# ---------------------------------------------------------------------------

checks: check-scan check-xprop check-slvt check-flat-timing check-forwarded-clock check-ir check-floorplan-fault handoff-fault

# The drops of the two levels add up, since the partitions hang on the top's
# grid. The requirements allow 3 % per rail in all.
IR_LIMIT   := 3.0
IR_REPORTS ?= $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level)/report.json)

check-ir:
	python3 scripts/ir_sum.py --limit $(IR_LIMIT) $(IR_REPORTS)
