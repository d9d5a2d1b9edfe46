#!/usr/bin/env bash
# ===========================================================================
# sim_inputs.sh : inputs of a netlist simulation, checked before it runs
# ===========================================================================

# Sourced by the simulation scripts, with check_name set to the prefix of
# their report lines.

run_dir=$RUN_DIR
models_dir=$PLATFORM_DIR/verilog/stdcell
kit_models=("$models_dir"/asap7sc7p5t_*.v "$models_dir/empty.v")
read -r -a bench_files <<< "$BENCH_FILES"
read -r -a netlists <<< "$NETLISTS"
read -r -a macro_models <<< "${MACRO_MODELS:-}"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

missing=0
for input in "${netlists[@]}" "${macro_models[@]}" "${bench_files[@]}" "${kit_models[@]}"; do
    if [ ! -r "$input" ]; then
        echo "FAIL $check_name input missing: $input"
        missing=1
    fi
done
if ! command -v "${SIMULATOR:-}" > /dev/null; then
    echo "FAIL $check_name simulator not found: ${SIMULATOR:-none given}"
    missing=1
fi
[ ${#netlists[@]} -gt 0 ] || { echo "FAIL $check_name no netlist given"; missing=1; }
[ $missing -eq 0 ] || exit 1

rm -rf "$run_dir"
mkdir -p "$run_dir"
