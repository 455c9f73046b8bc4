#!/bin/sh
# Lane unit test: lint, then directed, random and natural-image blocks with and without back-pressure.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/lane}
cd "$root"
mkdir -p "$work"

sources="rtl/crux_ebc_pkg.sv rtl/ebc_clock_gate.sv rtl/ebc_lane_buffer.sv rtl/ebc_plane_file.sv
  rtl/ebc_column_step.sv rtl/ebc_context*.sv rtl/ebc_lane_control.sv rtl/ebc_lane.sv
  rtl/ebc_pass_engine.sv rtl/ebc_record_queue.sv rtl/ebc_serializer.sv rtl/ebc_mq_*.sv
  rtl/ebc_raw_packer.sv rtl/ebc_segment_*.sv sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/kit_cells.v"

# Lint of the lane's own modules, elaborated with the engines
verilator --lint-only -Wall --top-module ebc_lane $sources 2>&1 | grep -E '^%(Warning|Error)' \
  | grep -E 'rtl/ebc_(lane|context|column)' > "$work/lint.log" || true
if [ -s "$work/lint.log" ]; then
  cat "$work/lint.log"
  echo "FAIL lane lint"
  exit 1
fi

# Vectors
python3 tests/unit/lane_vectors.py "$work/mixed" --seed 1 --natural 8
python3 tests/unit/lane_vectors.py "$work/natural" --case tests/cases/natural.in.hex
python3 tests/unit/lane_vectors.py "$work/directed" --case tests/cases/directed.in.hex

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
  -Mdir "$work/obj" $sources tests/unit/lane_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "FAIL lane build"
  exit 1
}

# Runs
status=0
run() {
  name=$1
  shift
  "$work/obj/Vlane_tb" +segments=1 "$@" > "$work/$name.log" 2>&1 || true
  grep -E '^block|^worst' "$work/$name.log"
  if grep -q '^PASS' "$work/$name.log"; then
    echo "PASS $name"
  else
    grep -E 'ERROR|FAIL' "$work/$name.log" | head -10
    echo "FAIL $name"
    status=1
  fi
}

run mixed +vectors="$work/mixed"
run mixed_stalls +vectors="$work/mixed" +segstall=90 +gap=30 +verilator+seed+7
run directed +vectors="$work/directed" +segstall=30 +gap=10 +verilator+seed+11
run natural +vectors="$work/natural"
run reset +vectors="$work/mixed" +reset_at=2500 +segstall=30
run reset_late +vectors="$work/mixed" +reset_at=4400 +segstall=50 +gap=20
exit $status
