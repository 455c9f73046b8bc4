#!/bin/sh
# Every run of the top-level bench on the RTL with the bound checkers of
# tb/crux_ebc_probes.sv, then the runs that the checkers must fail. The bench
# itself fails unless a checker is bound to every engine and lane.
set -u

: "${SIM:?bench_probes: set SIM to the simulator command}"
cd "$(dirname "$0")/.."
work=${WORK:-build/probes}
mkdir -p "$work"

# Another level's patched sources and design file, as SRC and DESIGN_JSON give them
src=${SRC:-.}
design=${DESIGN_JSON:-design.json}
printf '%s\n' "$src/rtl/crux_ebc_pkg.sv" $(ls "$src"/rtl/ebc_*.sv) "$src/rtl/crux_ebc.sv" sim/fakeram_256x64.v \
  sim/fakeregfile_128x64.v sim/kit_cells.v "$src/tb/crux_ebc_probes.sv" "$src/tb/crux_ebc_tb.sv" > "$work/files.f"

# A bench that reports the queue cases of each lane (the four-lane derivative's
# patch) must show every case reached in every lane of the ID register.
queue_cases=0
grep -q "descriptor race reached in lane" "$src/tb/crux_ebc_tb.sv" && queue_cases=1

# Every lane of the log has its line of the case, and none reached it 0 times
cases_in_every_lane() {
  log=$1
  case_name=$2
  lanes=$(sed -n 's/^ID [0-9a-f]*: \([0-9]*\) lanes$/\1/p' "$log" | head -1)
  [ -n "$lanes" ] || return 1
  [ "$(grep -c "^$case_name reached in lane [0-9]*: " "$log")" -eq "$lanes" ] || return 1
  ! grep -q "^$case_name reached in lane [0-9]*: 0 of" "$log"
}

bench() {
  log=$1
  shift
  SIM_CACHE="$work/cache" SIM_THREADS=2 $SIM -f "$work/files.f" --top crux_ebc_tb -D CRUX_EBC_PROBES \
    +period_ns=1.176 "$@" > "$log" 2>&1
}

status=0
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
echo "$runs" > "$work/runs.txt"
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  bench "$log" $run
  rc=$?
  result=FAIL
  if [ "$rc" -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^byte-out check on [1-9][0-9]* engines" "$log"; then
    result=PASS
    case "$run" in
      *backpressure*)
        grep -q "^held raw termination reached in [1-9]" "$log" || result=FAIL
        ;;
      *queues*)
        if [ "$queue_cases" -eq 1 ]; then
          cases_in_every_lane "$log" "descriptor race" || result=FAIL
          cases_in_every_lane "$log" "held output bank" || result=FAIL
        fi
        ;;
    esac
  fi
  [ "$result" = PASS ] || status=1
  echo "$run: $result, $(grep -h "^byte-out check\|^held raw termination\|^descriptor race reached\|^held output bank reached" "$log" \
    | tr '\n' ' ')"
done < "$work/runs.txt"

# The checkers must fail where their case is taken away or their limit lowered.
bench "$work/limit1.log" +test=directed +byte_out_limit=1
if grep -q "2 bytes out of one decision" "$work/limit1.log" && grep -q "^BENCH FAIL" "$work/limit1.log"; then
  echo "directed with a limit of one byte-out: fails as it must"
else
  echo "directed with a limit of one byte-out: passed, the byte-out check is blind"
  status=1
fi
bench "$work/hold_shift.log" +test=backpressure +seed=1 +hold_shift=2000
if grep -q "reached in 0 of" "$work/hold_shift.log" && grep -q "^BENCH FAIL" "$work/hold_shift.log"; then
  echo "backpressure with the holds moved away: fails as it must"
else
  echo "backpressure with the holds moved away: passed, the held-case check is blind"
  status=1
fi

if [ "$queue_cases" -eq 1 ]; then
  bench "$work/queue_shift.log" +test=queues +race_shift=1000 +bank_hold_shift=1
  if grep -q "^descriptor race reached in lane [0-9]*: 0 of" "$work/queue_shift.log" \
    && grep -q "^held output bank reached in lane [0-9]*: 0 of" "$work/queue_shift.log" \
    && grep -q "^BENCH FAIL" "$work/queue_shift.log"; then
    echo "queues with the races and held banks moved away: fails as it must"
  else
    echo "queues with the races and held banks moved away: passed, the queue-case checks are blind"
    status=1
  fi
fi

[ "$status" -eq 0 ] && echo "bench_probes: PASS" || echo "bench_probes: FAIL, logs in $work"
exit "$status"
