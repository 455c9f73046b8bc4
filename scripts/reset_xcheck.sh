#!/bin/sh
# Four-state reset check of crux_ebc from an all-unknown start.
# Arguments: the design files (a netlist with its cell and macro models);
# without arguments the RTL is checked.
set -eu

# The simulator command comes from tools/ through SIM.
simulate() {
  $SIM "$@"
}
: "${SIM:?reset_xcheck: set SIM to the simulator command}"

cd "$(dirname "$0")/.."
work=${WORK:-build/reset_xcheck}
mkdir -p "$work"

if [ $# -eq 0 ]; then
  set -- rtl/crux_ebc_pkg.sv $(ls rtl/ebc_*.sv) rtl/crux_ebc.sv sim/*.v
fi
printf '%s\n' "$@" tb/reset_xcheck_tb.sv > "$work/files.f"

status=0
simulate -f "$work/files.f" --top reset_xcheck_tb > "$work/reset_xcheck.log" 2>&1 || status=$?
grep "XCHECK" "$work/reset_xcheck.log" || true

if [ "$status" -ne 0 ] || grep -q "XCHECK FAIL" "$work/reset_xcheck.log" || ! grep -q "^XCHECK PASS" "$work/reset_xcheck.log"; then
  echo "reset_xcheck: FAIL, see $work/reset_xcheck.log"
  exit 1
fi
echo "reset_xcheck: PASS"
