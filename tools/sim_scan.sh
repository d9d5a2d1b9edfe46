#!/usr/bin/env bash
# ===========================================================================
# sim_scan.sh : scan shift simulation of one level in poppy
# ===========================================================================

set -uo pipefail

check_name="scan.$LEVEL"
source "$(dirname "$0")/sim_inputs.sh"

# ---------------------------------------------------------------------------
# Chain table
# ---------------------------------------------------------------------------

echo "     scan.$LEVEL on ${netlists[*]}"
python3 scripts/scan_chains.py --top "$LEVEL" --models "${kit_models[@]}" "${macro_models[@]}" \
    --plusargs "$run_dir/chains.plusargs" "${netlists[@]}" | sed "s/^FAIL /FAIL scan.$LEVEL /" | tee "$run_dir/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "FAIL scan.$LEVEL chains could not be traced"; exit 1; }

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
# Simulation
# ---------------------------------------------------------------------------

mapfile -t plusargs < "$run_dir/chains.plusargs"
"$SIMULATOR" sim --timescale 1ns/1ps -nospecify --threads "$SIM_THREADS" --top "$BENCH_TOP" "${plusargs[@]}" \
    "${bench_files[@]}" "${sources[@]}" "${macro_models[@]}" "${kit_models[@]}" > "$run_dir/sim.log" 2>&1
status=$?

grep -E '^(PASS|FAIL) ' "$run_dir/sim.log" | sed "s/^\(PASS\|FAIL\) /\1 scan.$LEVEL /"
if [ $status -ne 0 ] || grep -q '^FAIL ' "$run_dir/sim.log" || ! grep -q '^PASS scan shift' "$run_dir/sim.log"; then
    echo "FAIL scan.$LEVEL simulation exit $status, see $run_dir/sim.log"
    exit 1
fi
