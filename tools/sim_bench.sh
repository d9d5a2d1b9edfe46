#!/usr/bin/env bash
# ===========================================================================
# sim_bench.sh : one test of the top's testbench on RTL or netlists
# ===========================================================================

# Runs the testbench in poppy with one +test argument, and the plusargs in
# PLUSARGS after it if given, and prints one line:
# PASS on the bench's own pass verdict, FAIL with its error count on its
# fail verdict (exit 1), and FAIL without a verdict (exit 2) on a crash,
# a compile error or a missing verdict line, so that a bench that did not
# run is never taken for one that caught a fault.

set -uo pipefail

check_name="bench.$RUN_NAME"
source "$(dirname "$0")/sim_inputs.sh"
read -r -a plusargs <<< "${PLUSARGS:-}"

# The kit ships Verilog models of its RVT cells only. A netlist with LVT or
# SLVT cells is simulated on a copy with their RVT twins, of equal function.
for index in "${!netlists[@]}"; do
    netlist=${netlists[$index]}
    if grep -q -E '^\s*[A-Za-z0-9_]+_ASAP7_75t_(L|SL)\s' "$netlist"; then
        copy=$run_dir/netlist${index}_$(basename "$netlist")
        sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$netlist" > "$copy"
        netlists[$index]=$copy
    fi
done

log=$run_dir/sim.log
"$SIMULATOR" sim --timescale 1ns/1ps --threads "$SIM_THREADS" --top "$BENCH_TOP" --seed "$SEED" \
    "${bench_files[@]}" "${netlists[@]}" "${macro_models[@]}" "${kit_models[@]}" "+test=$TEST" "${plusargs[@]}" > "$log" 2>&1
status=$?

# The bench's own lines, without the simulator's messages, for comparisons
grep -v -E '^poppy: |^[^ ]+:[0-9]+: warning: ' "$log" > "$run_dir/bench.log"

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "PASS bench.$RUN_NAME  test=$TEST${PLUSARGS:+ $PLUSARGS}, bench verdict PASS"
    exit 0
elif [[ "$verdict" == "BENCH FAIL"* ]]; then
    echo "FAIL bench.$RUN_NAME  test=$TEST, bench verdict '$verdict', see $log"
    grep '^BENCH FAIL: ' "$log" | grep -v 'errors$' | head -n 8 | sed 's/^/     /'
    exit 1
else
    echo "FAIL bench.$RUN_NAME  test=$TEST, no bench verdict, simulation exit $status, see $log"
    exit 2
fi
