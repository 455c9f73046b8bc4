#!/usr/bin/env bash
# Lints the periphery units and runs their unit benches.
# Usage: tests/unit/periphery_run.sh [build directory]
set -u
cd "$(dirname "$0")/../.."

out="${1:-build/periphery/unit}"
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log in $out)"
    failed=$((failed + 1))
  fi
}

common=(tests/unit/periphery_lint.vlt rtl/crux_ebc_pkg.sv rtl/ebc_clock_gate.sv sim/kit_cells.v)

# Lint
for unit in ebc_intake ebc_output ebc_registers ebc_ring_node ebc_feedthrough; do
  for lanes in 3 4; do
    case "$unit" in
      ebc_ring_node | ebc_feedthrough) [ "$lanes" -eq 4 ] || continue ;;
    esac
    log="$out/lint_${unit}_$lanes.log"
    parameter=()
    [ "$unit" = ebc_feedthrough ] || parameter=(-GLANES="$lanes")
    verilator --lint-only -Wall "${parameter[@]}" "${common[@]}" rtl/ebc_sync.sv "rtl/$unit.sv" \
      --top-module "$unit" >"$log" 2>&1
    record "lint $unit LANES=$lanes" $?
  done
done

# Benches, each built once and run with every seed given
bench() {
  local name="$1"
  local seeds="$2"
  shift 2
  local directory="$out/$name"
  if ! verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style "$@" \
      --Mdir "$directory" -o sim >"$directory.build.log" 2>&1; then
    record "$name (build)" 1
    return
  fi
  for seed in $seeds; do
    local log="$directory.$seed.log"
    "$directory/sim" +verilator+seed+"$seed" >"$log" 2>&1
    grep -q '^PASS$' "$log"
    record "$name seed $seed" $?
  done
}

for lanes in 3 4; do
  bench "intake_$lanes" "1 2" -GLANES="$lanes" "${common[@]}" rtl/ebc_sync.sv rtl/ebc_intake.sv \
    tests/unit/periphery_intake_tb.sv --top-module periphery_intake_tb
  bench "output_$lanes" "1 2" -GLANES="$lanes" "${common[@]}" rtl/ebc_sync.sv rtl/ebc_output.sv \
    tests/unit/periphery_output_tb.sv --top-module periphery_output_tb
done

# The ring bench uses a synchronizer model that resolves late at random.
bench ring "1 2 3 4" "${common[@]}" tests/unit/periphery_sync_random.sv rtl/ebc_reset_sync.sv \
  rtl/ebc_registers.sv rtl/ebc_ring_node.sv tests/unit/periphery_ring_tb.sv --top-module periphery_ring_tb

bench feedthrough 1 "${common[@]}" rtl/ebc_feedthrough.sv tests/unit/periphery_feedthrough_tb.sv \
  --top-module periphery_feedthrough_tb

echo "periphery: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
