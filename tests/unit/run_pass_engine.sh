#!/bin/sh
# Pass engine unit test: vectors from the reference model, one simulation
# build per pass, runs with and without back-pressure and a mid-run reset.
# Arguments are passed to every run as plusargs (+byte_out_limit=1).
set -e
cd "$(dirname "$0")/../.."
out=${ENGINE_OUT:-build/engine}
plusargs="$*"
mkdir -p "$out"

rtl="rtl/crux_ebc_pkg.sv rtl/ebc_clock_gate.sv rtl/ebc_mq_table.sv rtl/ebc_mq_interval.sv
     rtl/ebc_mq_byte_out.sv rtl/ebc_raw_packer.sv rtl/ebc_segment_packer.sv rtl/ebc_segment_queue.sv
     rtl/ebc_record_queue.sv rtl/ebc_serializer.sv rtl/ebc_pass_engine.sv"

status=0
for pass in 0 1 2; do
  case $pass in
    0) slots=8 ;;
    1) slots=4 ;;
    2) slots=10 ;;
  esac
  python3 tests/unit/pass_engine_vectors.py --pass-type $pass --seed $((pass + 1)) --out "$out/pass$pass"
  verilator --binary --timing -j 4 -Wall -Wno-fatal \
    --Mdir "$out/obj_pass$pass" --top-module pass_engine_tb -o pass_engine_tb \
    -GSLOTS=$slots -GPASS=2\'d$pass \
    -v sim/kit_cells.v $rtl tb/crux_ebc_probes.sv tests/unit/pass_engine_tb.sv > "$out/build_pass$pass.log" 2>&1 \
    || { echo "pass $pass: build failed, see $out/build_pass$pass.log"; status=1; continue; }
  for run in "0 0 0 1" "30 40 0 2" "5 75 0 3" "0 97 0 5" "10 50 2500 4"; do
    set -- $run
    log="$out/run_pass${pass}_gap$1_stall$2_reset$3.log"
    "$out/obj_pass$pass/pass_engine_tb" +records="$out/pass$pass.records.hex" +expect="$out/pass$pass.expect.hex" \
      +gap=$1 +stall=$2 +reset_at=$3 +seed=$4 $plusargs > "$log" 2>&1 || true
    if grep -q "^PASS" "$log"; then
      echo "pass $pass gap $1% stall $2% reset at $3: PASS"
    else
      echo "pass $pass gap $1% stall $2% reset at $3: FAIL, see $log"
      status=1
    fi
    grep "^pass\|^coverage" "$log" | sed 's/^/  /'
  done
done
exit $status
