#!/usr/bin/env bash
# ===========================================================================
# ci.sh : checks of every landing, with a pass and fail count
# ===========================================================================
set -u

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# Each step's log goes to build/ci; a step that cannot run counts as failed.
tally() {
    local name=$1 verdict=$2
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $out/$name.log)"
    fi
    tail -n 3 "$out/$name.log"
}

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        tally "$name" pass
    else
        tally "$name" fail
    fi
}

# Verdicts other than PARTIAL or OPEN fail the step.
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -E "^SIGNOFF (PARTIAL|OPEN|PASS)"' _ "$@"
}

# A sign-off run in the background writes its log and, once it has ended,
# a status file; collect waits for all of them and counts each as a step.
# Each writes only its own folder, so they run beside the make steps.
background=()
background_signoff() {
    local name=$1
    shift
    echo "=== $name (in the background)"
    background+=("$name")
    ( if signoff run "$@" > "$out/$name.log" 2>&1 \
           && tail -n 1 "$out/$name.log" | grep -qE "^SIGNOFF (PARTIAL|OPEN|PASS)"; then
          echo pass > "$out/$name.status"
      else
          echo fail > "$out/$name.status"
      fi ) &
}

collect() {
    wait
    local name
    for name in "${background[@]}"; do
        echo "=== $name"
        tally "$name" "$(cat "$out/$name.status" 2>/dev/null)"
    done
}

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------

# Release 1.2's, the 1 GHz grade's and release 1.5's copies of the RTL,
# model and testbench
step eco_sources              make eco-sources
step fast_sources             make fast-sources
step fast_eco_sources         make fast-eco-sources

# ---------------------------------------------------------------------------
# Function: descriptions, testbench and mutants
# ---------------------------------------------------------------------------

# The five function runs go side by side, three cores each, beside the
# steps below: release 1.1's top and partition, release 1.2's patched top,
# the 1 GHz top on the grade's testbench at 1.000 ns and release 1.5's
# patched top on its testbench.
background_signoff top_function     signoff/dawlish_top.toml      -j 3 --only lock,design,bench,coverage,mutants --out "$out/top_function"
background_signoff channel_function signoff/dawlish_channel.toml  -j 3 --only lock,design,bench                  --out "$out/channel_function"
background_signoff eco_function     signoff/dawlish_top_eco.toml  -j 3 --only lock,design,bench,coverage,mutants --out "$out/eco_function"
background_signoff fast_function    signoff/dawlish_top_fast.toml -j 3 --only lock,design,bench,coverage,mutants --out "$out/fast_function"
background_signoff fast_eco_function signoff/dawlish_top_fast_eco.toml -j 3 --only lock,design,bench,coverage,mutants --out "$out/fast_eco_function"

# Release 1.2: the new tests on faulty copies, and synthesis
step eco_bench_fault          make eco-bench-fault
step eco_synthesis            make eco-synth

# Release 1.3: the grade's testbench unchanged at 1.176 ns, synthesis and
# the partition's area, the testbench on both synthesized netlists and on
# bad inputs, equivalence and the partition's bench and cell count
step fast_bench_neutral       make fast-bench-neutral
step fast_synthesis           make fast-synth fast-check-area fast-area-fault
step fast_bench_netlist       make fast-bench-netlist
step fast_bench_fault         make fast-bench-fault
step fast_equal               make fast-equivalence
signoff_step fast_channel     signoff/dawlish_channel_fast.toml --only lock,design,bench,size --out "$out/fast_channel"

# Release 1.5: every test of the ECO's testbench on its patched RTL at
# 1.000 ns, and its new tests on faulty copies. The simulator runs them in
# about half a minute, beside the function runs above.
step fast_eco_bench           make fast-eco-bench
step fast_eco_bench_fault     make fast-eco-bench-fault
step fast_eco_synthesis       make fast-eco-synth

# ---------------------------------------------------------------------------
# Flow: synthesis, each partition through global placement, equivalence
# ---------------------------------------------------------------------------

step synthesis        make synth-all
step channel_place    make place LEVEL=dawlish_channel
step channel_equal    make equivalence LEVEL=dawlish_channel
step channel_floorplan make check-floorplan LEVEL=dawlish_channel

# The grade's partition in release 1.1's outline, with its floorplan check
step fast_channel_place make place LEVEL=dawlish_channel_fast

# ---------------------------------------------------------------------------
# Constraints before routing
# ---------------------------------------------------------------------------

# Every level, on its placed DEF where CI places it, else on its
# synthesized netlist
signoff_step channel_early      signoff/dawlish_channel.toml       --early build/dawlish_channel/place.def              --out "$out/channel_early"
signoff_step top_early          signoff/dawlish_top.toml           --early build/dawlish_top/synth/dawlish_top.v         --out "$out/top_early"
signoff_step eco_early          signoff/dawlish_top_eco.toml       --early build/dawlish_top_eco/synth/dawlish_top.v     --out "$out/eco_early"
signoff_step fast_channel_early signoff/dawlish_channel_fast.toml  --early build/dawlish_channel_fast/place.def         --out "$out/fast_channel_early"
signoff_step fast_top_early     signoff/dawlish_top_fast.toml      --early build/dawlish_top_fast/synth/dawlish_top.v    --out "$out/fast_top_early"
signoff_step fast_eco_early     signoff/dawlish_top_fast_eco.toml  --early build/dawlish_top_fast_eco/synth/dawlish_top.v --out "$out/fast_eco_early"

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

collect

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
