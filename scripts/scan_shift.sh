#!/bin/sh
# Staggered-shift flush of every scan chain of a crux_ebc netlist.
# Arguments: netlist and stitch report, by default those of the scan stitch stage.
set -eu

simulate() {
  $SIM "$@"
}
: "${SIM:?scan_shift: set SIM to the simulator command}"

cd "$(dirname "$0")/.."
netlist=${1:-build/layout/5_scan_stitch.v}
chains=${2:-build/layout/scan_chains.txt}
work=${WORK:-build/scan}
seed=${SEED:-1}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for input in "$netlist" "$chains" "$cell_models/empty.v"; do
  if [ ! -f "$input" ]; then
    echo "scan_shift: FAIL, no file $input"
    exit 1
  fi
done

# Inputs
# The layout flow may rewrite its outputs at any time, so the run works on copies.
mkdir -p "$work/models"
cp "$netlist" "$work/netlist.v"
cp "$chains" "$work/scan_chains.txt"
python3 scripts/scan_chain_params.py "$work/scan_chains.txt" "$work/scan_chain_params.sv"

# Cell models
# The platform ships models of the RVT cells only. The LVT and SLVT cells get renamed
# copies, without the primitives that the RVT files already define. These models also
# cover the kit cells that the RTL instantiates, so sim/kit_cells.v is left out.
rm -f "$work"/models/*.v
for model in "$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v"; do
  name=$(basename "$model" .v)
  cp "$model" "$work/models/$name.v"
  for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\([ ;(]\)/_ASAP7_75t_$flavour\1/g" "$model" \
      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
      > "$work/models/${name}_$flavour.v"
  done
done

{
  echo "$work/scan_chain_params.sv"
  echo "$work/netlist.v"
  ls "$work"/models/*.v
  ls sim/fake*.v
  echo tb/scan_shift_tb.sv
} > "$work/files.f"

# Simulation
status=0
simulate -f "$work/files.f" --top scan_shift_tb "+seed=$seed" > "$work/scan_shift.log" 2>&1 || status=$?
grep "^SCAN MISMATCH\|^SCAN PHASE\|^SCAN FAIL\|^SCAN PASS" "$work/scan_shift.log" | head -40 || true

if [ "$status" -ne 0 ] || grep -q "^SCAN FAIL" "$work/scan_shift.log" || ! grep -q "^SCAN PASS" "$work/scan_shift.log"; then
  echo "scan_shift: FAIL on $netlist, see $work/scan_shift.log"
  exit 1
fi
echo "scan_shift: PASS on $netlist, $(grep -c '^SCAN chain' "$work/scan_shift.log") chains flushed"
