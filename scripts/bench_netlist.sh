#!/bin/sh
# Runs of the top-level bench on a routed netlist at a given clock period.
# Arguments: netlist, folder of cell models, then the runs' plusargs, one argument each.
set -u

: "${SIM:?bench_netlist: set SIM to the simulator command}"
cd "$(dirname "$0")/.."
netlist=$1
models=$2
shift 2
src=${SRC:-.}
period=${PERIOD_NS:-1.176}
work=${WORK:-build/bench_netlist}
mkdir -p "$work"

for input in "$netlist" "$src/tb/crux_ebc_tb.sv" "$src/rtl/crux_ebc_pkg.sv"; do
  if [ ! -f "$input" ]; then
    echo "bench_netlist: FAIL, no file $input"
    exit 1
  fi
done
if ! ls "$models"/*.v > /dev/null 2>&1; then
  echo "bench_netlist: FAIL, no cell models in $models"
  exit 1
fi

cp "$netlist" "$work/netlist.v"
{
  echo "$src/rtl/crux_ebc_pkg.sv"
  echo "$work/netlist.v"
  ls "$models"/*.v
  ls sim/fake*.v
  echo "$src/tb/crux_ebc_tb.sv"
} > "$work/files.f"

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  SIM_CACHE="$work/cache" SIM_THREADS=4 $SIM -f "$work/files.f" --top crux_ebc_tb +period_ns=$period $run > "$log" 2>&1
  rc=$?
  if [ "$rc" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$run at $period ns: PASS"
  else
    echo "$run at $period ns: FAIL, see $log"
    status=1
  fi
done

[ "$status" -eq 0 ] && echo "bench_netlist: PASS" || echo "bench_netlist: FAIL"
exit "$status"
