#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log"
    echo "FAIL $name ($((SECONDS - start)) s), log in $log"
  fi
}

# Specification model and generated cases
step model python3 model/check_model.py
step cases python3 model/gen_cases.py --check
step openjpeg python3 model/check_openjpeg.py

# Unit benches
step unit-pass-engine bash tests/unit/run_pass_engine.sh
step unit-lane bash tests/unit/run_lane.sh
step unit-periphery bash tests/unit/periphery_run.sh
step bench-probes make bench-probes

# Sign-off: lock, design, bench, coverage and mutants on the RTL
step signoff-function signoff run signoff/crux_ebc.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-function"

# Release 1.1 ECO level: patched sources, their synthesis, and the same checks
step eco-synth make eco-synth
step eco-function signoff run signoff/crux_ebc_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/eco-function"
step eco-early signoff run signoff/crux_ebc_eco1.toml --early build/crux_ebc_eco1/synth/crux_ebc.v

# Release 1.2 grade: its patched sources and synthesis at 1 GHz, the bench at its period, and
# early sign-off of its synthesized netlist. Coverage and mutants of its RTL are release
# 1.1's above but for the feedthrough's group split, and run in its sign-off.
step grade-synth make grade-synth
step grade-function signoff run signoff/crux_ebc_1ghz.toml --only lock,design,bench --out "$out/grade-function"
step grade-early signoff run signoff/crux_ebc_1ghz.toml --early build/crux_ebc_1ghz/synth/crux_ebc.v

# Layout through global placement, its checks, equivalence, early sign-off
step layout make ci-flow
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step reset-xcheck make reset-xcheck
step scan-shift make scan-shift
step targets make check-targets

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
