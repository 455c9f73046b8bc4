#!/usr/bin/env bash
# Runs every CI step in three lanes side by side, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
results=$out/results
rm -rf "$results"
mkdir -p "$results"

# Each lane runs at most one sign-off at a time, so three runs share the 15 cores.
jobs=5

# The levels' source copies are taken from model/ while the model checks run, so Python
# must not write its bytecode there.
export PYTHONDONTWRITEBYTECODE=1

# Runs one step of the current lane and keeps its log, time and result
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "$name pass $((SECONDS - start))" >> "$results/$lane"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "$name fail $((SECONDS - start))" >> "$results/$lane"
    echo "FAIL $name ($((SECONDS - start)) s), log in $log"
  fi
}

# Release 1.0 layout through global placement, its checks, then the four-lane level and the
# periphery's unit bench
layout_lane() {
  local lane=1-layout
  step layout make ci-flow
  step equivalence make equivalence
  step early make early
  step floorplan make check-floorplan
  step scan-shift make scan-shift
  step targets make check-targets

  # Release 1.3 four-lane level: its patched sources and synthesis, the bench on its
  # RTL with and without the bound checkers, and early sign-off of its synthesized netlist
  step four-lane-synth make four-lane-synth
  step four-lane-function signoff run signoff/crux_ebc_4lane.toml --only lock,design,bench -j "$jobs" --out "$out/four-lane-function"
  step four-lane-bench-probes make four-lane-bench-probes
  step four-lane-early signoff run signoff/crux_ebc_4lane.toml --early build/crux_ebc_4lane/synth/crux_ebc.v -j "$jobs"

  # The periphery's unit bench runs here, so that the RTL lane's ECO steps do not make it
  # the longest lane.
  step unit-periphery bash tests/unit/periphery_run.sh
}

# Patched levels of releases 1.1 and 1.2
levels_lane() {
  local lane=2-levels

  # Release 1.1 ECO level: patched sources, their synthesis, and the same checks
  step eco-synth make eco-synth
  step eco-function signoff run signoff/crux_ebc_eco1.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/eco-function"
  step eco-early signoff run signoff/crux_ebc_eco1.toml --early build/crux_ebc_eco1/synth/crux_ebc.v -j "$jobs"

  # Release 1.2 grade: its patched sources and synthesis at 1 GHz, the bench at its period, and
  # early sign-off of its synthesized netlist. Coverage and mutants of its RTL are release
  # 1.1's above but for the feedthrough's group split, and run in its sign-off.
  step grade-synth make grade-synth
  step grade-function signoff run signoff/crux_ebc_1ghz.toml --only lock,design,bench -j "$jobs" --out "$out/grade-function"
  step grade-early signoff run signoff/crux_ebc_1ghz.toml --early build/crux_ebc_1ghz/synth/crux_ebc.v -j "$jobs"
}

# Model, unit benches and release 1.0's RTL, then the metal-only ECO level
rtl_lane() {
  local lane=3-rtl
  # The derivative's patched sources come first, so that the four-lane steps of the
  # layout lane and the ECO level's steps below only read them.
  step four-lane-source make four-lane-source

  step model python3 model/check_model.py
  step cases python3 model/gen_cases.py --check
  step openjpeg python3 model/check_openjpeg.py

  step unit-pass-engine bash tests/unit/run_pass_engine.sh
  step unit-lane bash tests/unit/run_lane.sh
  step bench-probes make bench-probes
  step reset-xcheck make reset-xcheck

  # Sign-off: lock, design, bench, coverage and mutants on the RTL. It comes last in its lane,
  # so that its mutants overlap the ECO level's as little as possible.
  step signoff-function signoff run signoff/crux_ebc.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/signoff-function"

  # Release 1.4 metal-only ECO level: its patched sources and their synthesis, the bench on
  # its RTL, and early sign-off of that synthesis. Its layout starts from the derivative's
  # routed base, which CI does not build.
  step metal-eco-synth make metal-eco-synth
  step metal-eco-function signoff run signoff/crux_ebc_4lane_eco1.toml --only lock,design,bench -j "$jobs" --out "$out/metal-eco-function"
  step metal-eco-early signoff run signoff/crux_ebc_4lane_eco1.toml --early build/crux_ebc_4lane_eco1/synth/crux_ebc.v -j "$jobs"
}

# Lanes side by side
start=$SECONDS
lanes=(layout_lane levels_lane rtl_lane)
pids=()
for lane_function in "${lanes[@]}"; do
  (
    lane_start=$SECONDS
    "$lane_function"
    echo "lane $lane_function done ($((SECONDS - lane_start)) s)"
  ) &
  pids+=($!)
done

# A lane that stopped short fails CI, whatever its steps wrote.
broken=()
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || broken+=("${lanes[$index]}")
done
wall=$((SECONDS - start))

# Count
passed=0
failed=0
total=0
failures=()
while read -r name status seconds; do
  total=$((total + seconds))
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < <(cat "$results"/* 2>/dev/null)

for name in "${failures[@]}"; do
  echo
  echo "-- $name: last lines of $out/$name.log"
  tail -25 "$out/$name.log"
done

echo
echo "wall time $wall s, step times add up to $total s"
if [ "${#broken[@]}" -gt 0 ]; then
  echo "lanes that stopped short: ${broken[*]}"
  failed=$((failed + 1))
fi
if [ "${#failures[@]}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
