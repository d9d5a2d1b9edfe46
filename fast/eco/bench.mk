# ===========================================================================
# bench.mk : release 1.5, the ECO's testbench and its faulty copies
# ===========================================================================

.PHONY: fast-eco-bench fast-eco-bench-netlist fast-eco-bench-fault

FAST_ECO_CHECK_DIR   := $(BUILD)/checks_fast_eco
FAST_ECO_BENCH_DIR   := $(FAST_ECO_CHECK_DIR)/bench
FAST_ECO_BENCH_TESTS := $(shell python3 -c "import json; \
  print(' '.join(arg.split('=')[1] for arg in json.load(open('designs/$(FAST_ECO_NAME).json'))['bench']['plusargs']))")

# ---------------------------------------------------------------------------
# Every test on the patched RTL
# ---------------------------------------------------------------------------

fast-eco-bench: $(FAST_ECO_SRC)/applied $(BENCH_SIMULATION)
	@status=0; \
	start=$$(date +%s); \
	for test in $(FAST_ECO_BENCH_TESTS); do \
	  $(call bench_run,$(FAST_ECO_BENCH_DIR)/rtl.$$test,$(FAST_ECO_SRC),$$test,+period_ns=1.0) || status=1; \
	done; \
	echo "fast_eco_bench  $(words $(FAST_ECO_BENCH_TESTS)) tests at 1.000 ns in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ---------------------------------------------------------------------------
# Every test on the synthesized netlists
# ---------------------------------------------------------------------------

# The ECO's top with the grade's partition in its four places, from an
# unknown start
FAST_ECO_NETLISTS := $(call synth_netlist,$(FAST_ECO_NAME)) $(call synth_netlist,$(FAST_PARTITION))

fast-eco-bench-netlist: $(FAST_ECO_SRC)/applied $(FAST_ECO_NETLISTS) $(BENCH_SIMULATION)
	@status=0; \
	for test in $(FAST_ECO_BENCH_TESTS); do \
	  $(call bench_run,$(FAST_ECO_BENCH_DIR)/synth.$$test,$(FAST_ECO_SRC),$$test,+period_ns=1.0,$(FAST_ECO_NETLISTS)) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Faulty copies
# ---------------------------------------------------------------------------

# Each faulty copy is the patched RTL with one term of the expiry taken out
# by sed, or release 1.4's RTL (the grade's copy), which has no bit 6. Each
# named test must pass on the patched RTL and end on the bench's own fail
# verdict on the faulty copy; a run without a verdict fails the target.
#   no_wait     expiries in READ and FILL count too
#   no_started  a channel counts from its lock, before its first start
#   no_match    an age that reaches the window in the match cycle counts
#   release14   release 1.4's RTL
FAST_ECO_FAULT_DIR := $(FAST_ECO_CHECK_DIR)/bench_fault
FAST_ECO_FAULTS    := no_wait no_started no_match release14

FAST_ECO_FAULT_EDIT_no_wait    := s/window_expired = waiting & all_locked/window_expired = all_locked/
FAST_ECO_FAULT_EDIT_no_started := s/all_locked & (&started) & !match/all_locked \& !match/
FAST_ECO_FAULT_EDIT_no_match   := s/(&started) & !match & !drop/(\&started) \& !drop/

FAST_ECO_FAULT_TESTS_no_wait    := workload
FAST_ECO_FAULT_TESTS_no_started := core_reset
FAST_ECO_FAULT_TESTS_no_match   := bubbles
FAST_ECO_FAULT_TESTS_release14  := bubbles core_reset

FAST_ECO_FAULT_RTL_release14 := $(FAST_SRC)

fast_eco_fault_rtl   = $(or $(FAST_ECO_FAULT_RTL_$(1)),$(FAST_ECO_FAULT_DIR)/$(1)/src)
fast_eco_fault_tests = $(sort $(foreach fault,$(FAST_ECO_FAULTS),$(FAST_ECO_FAULT_TESTS_$(fault))))

$(FAST_ECO_FAULT_DIR)/%/src/applied: $(FAST_ECO_SRC)/applied fast/eco/bench.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(FAST_ECO_SRC)/rtl $(@D)/
	@sed -i '$(FAST_ECO_FAULT_EDIT_$*)' $(@D)/rtl/top/block_realigner.v
	@! cmp -s $(FAST_ECO_SRC)/rtl/top/block_realigner.v $(@D)/rtl/top/block_realigner.v \
	  || { echo "FAIL fast_eco_bench_fault.$* the faulty copy was not made"; exit 1; }
	@touch $@

# $(1) fault, $(2) test
fast_eco_fault_run = $(call bench_run,$(FAST_ECO_FAULT_DIR)/$(1).$(2),$(FAST_ECO_SRC),$(2),+period_ns=1.0, \
                       $(addprefix $(call fast_eco_fault_rtl,$(1))/,$(RTL_FILES_$(TOP))))

define fast_eco_fault_caught
caught=1; \
$(foreach test,$(FAST_ECO_FAULT_TESTS_$(1)),\
  $(call fast_eco_fault_run,$(1),$(test)) && code=0 || code=$$?; \
  if [ $$code -ne 1 ]; then caught=0; fi; ) \
if [ $$caught -eq 1 ]; then echo "PASS fast_eco_bench_fault.$(1)  $(FAST_ECO_FAULT_TESTS_$(1)) fail on this faulty copy, as intended"; \
else echo "FAIL fast_eco_bench_fault.$(1)  not every one of $(FAST_ECO_FAULT_TESTS_$(1)) failed on its verdict"; status=1; fi;
endef

fast-eco-bench-fault: $(FAST_ECO_SRC)/applied $(FAST_SRC)/applied $(BENCH_SIMULATION) \
    $(foreach fault,$(filter-out release14,$(FAST_ECO_FAULTS)),$(FAST_ECO_FAULT_DIR)/$(fault)/src/applied)
	@status=0; \
	$(foreach test,$(fast_eco_fault_tests),\
	  $(call bench_run,$(FAST_ECO_FAULT_DIR)/patched.$(test),$(FAST_ECO_SRC),$(test),+period_ns=1.0) || status=1; ) \
	$(foreach fault,$(FAST_ECO_FAULTS),$(call fast_eco_fault_caught,$(fault))) \
	exit $$status
