# ===========================================================================
# checks.mk : commands that the own checks run
# ===========================================================================

SCAN_SIMULATION  := tools/sim_scan.sh
XPROP_SIMULATION := tools/sim_xprop.sh
BENCH_SIMULATION := tools/sim_bench.sh

# One timer session on a script, with its output in a log.
timing_session = $(OPENROAD_EXE) -exit $(1) > $(2) 2>&1
