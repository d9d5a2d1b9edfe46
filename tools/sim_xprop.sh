#!/usr/bin/env bash
# ===========================================================================
# sim_xprop.sh : four-state reset simulation of one level in poppy
# ===========================================================================

set -uo pipefail

check_name="xprop.$RUN_NAME"
source "$(dirname "$0")/sim_inputs.sh"
read -r -a seeds <<< "$SEEDS"

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The kit ships Verilog models of its RVT cells only. LVT and SLVT cells
# have the same function, so they are simulated as their RVT twins.
sources=()
for index in "${!netlists[@]}"; do
    netlist=${netlists[$index]}
    copy=$run_dir/netlist${index}_$(basename "$netlist")
    sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$netlist" > "$copy"
    sources+=("$copy")
done

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# Every flop and memory word starts unknown, as the cell models leave them.
echo "     xprop.$RUN_NAME on ${netlists[*]}"
failed=0
for seed in "${seeds[@]}"; do
    log=$run_dir/seed$seed.log
    "$SIMULATOR" sim --timescale 1ns/1ps -nospecify --threads "$SIM_THREADS" --top "$BENCH_TOP" --seed "$seed" \
        "${bench_files[@]}" "${sources[@]}" "${macro_models[@]}" "${kit_models[@]}" > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$log" | sed "s/^\(PASS\|FAIL\) /\1 xprop.$RUN_NAME.seed$seed /"
    if [ $status -ne 0 ] || grep -q '^FAIL ' "$log" || ! grep -q '^PASS four-state reset run' "$log"; then
        echo "FAIL xprop.$RUN_NAME.seed$seed simulation exit $status, see $log"
        failed=1
    fi
done
exit $failed
