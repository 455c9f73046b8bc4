#!/bin/sh
# A hand-made mutant of a level's RTL, applied to a scratch copy, must fail the bench
# (without the bound checkers, as in sign-off's mutant runs), while the unchanged
# sources pass the same runs. RUNS holds one run a line, or "all" for every run of
# DESIGN_JSON.
set -u

: "${SIM:?mutant_check: set SIM to the simulator command}"
cd "$(dirname "$0")/.."
src=${SRC:-build/crux_ebc_4lane/src}
mutant=${MUTANT:-four_lane/mutants/bank_release_hold.patch}
design=${DESIGN_JSON:-four_lane/design.json}
runs=${RUNS:-+test=queues}
name=$(basename "$mutant" .patch)
work=${WORK:-build/crux_ebc_4lane/mutant_$name}

rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$src/rtl" "$src/tb" "$work/src/"
case "$mutant" in
  /*) ;;
  *) mutant="$(pwd)/$mutant" ;;
esac
if ! patch -s -d "$work/src" -p1 -i "$mutant"; then
  echo "mutant_check: $mutant does not apply to $src"
  exit 1
fi

if [ "$runs" = all ]; then
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
echo "$runs" > "$work/runs.txt"

files() {
  printf '%s\n' "$1/rtl/crux_ebc_pkg.sv" $(ls "$1"/rtl/ebc_*.sv) "$1/rtl/crux_ebc.sv" sim/fakeram_256x64.v \
    sim/fakeregfile_128x64.v sim/kit_cells.v "$1/tb/crux_ebc_tb.sv"
}
files "$src" > "$work/control.f"
files "$work/src" > "$work/mutant.f"

bench() {
  kind=$1
  log=$2
  shift 2
  SIM_CACHE="$work/cache_$kind" SIM_THREADS=2 $SIM -f "$work/$kind.f" --top crux_ebc_tb +period_ns=1.176 "$@" > "$log" 2>&1
}

status=0
caught=0
while read -r run; do
  [ -n "$run" ] || continue
  tag=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  bench control "$work/control_$tag.log" $run
  if grep -q "^BENCH PASS" "$work/control_$tag.log"; then
    control=passes
  else
    control="FAILS (see $work/control_$tag.log)"
    status=1
  fi
  # shellcheck disable=SC2086
  bench mutant "$work/mutant_$tag.log" $run
  if grep -q "^BENCH FAIL" "$work/mutant_$tag.log"; then
    caught=$((caught + 1))
    echo "$run: control $control, mutant caught: $(grep -m1 "^BENCH FAIL" "$work/mutant_$tag.log")"
  elif grep -q "^BENCH PASS" "$work/mutant_$tag.log"; then
    echo "$run: control $control, mutant survives"
  else
    echo "$run: control $control, mutant run ended without a bench verdict (see $work/mutant_$tag.log)"
    status=1
  fi
done < "$work/runs.txt"

[ "$caught" -gt 0 ] || status=1
if [ "$status" -eq 0 ]; then
  echo "mutant_check: PASS, $name caught by $caught of $(grep -c . "$work/runs.txt") runs"
else
  echo "mutant_check: FAIL, $name caught by $caught of $(grep -c . "$work/runs.txt") runs, logs in $work"
fi
exit "$status"
