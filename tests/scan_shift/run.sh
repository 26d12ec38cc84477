#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$root/build/flow/4_place.odb}")
fault=${2:-}
chains=$(realpath -m "${SCAN_CHAINS:-$root/build/flow/reports/scan_chains.txt}")
work=$root/build/checks/scan_shift/$(basename "$database" .odb)
if [[ -n $fault ]]; then
  fault=$(realpath "$fault")
  work=${work}_fault
fi

# The work folder goes first, so that a stop on a missing input leaves no earlier log for the
# fault target to read.
rm -rf "$work"
mkdir -p "$work"
for file in "$database" "$chains"; do
  [[ -f $file ]] || { echo "missing $file" >&2; exit 1; }
done

# NETLIST
SCAN_DATABASE=$database SCAN_NETLIST=$work/netlist.v SCAN_FAULT=$fault SCAN_CHAINS=$chains \
  openroad -exit -no_init -threads 1 "$root/tests/scan_shift/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { cat "$work/write_netlist.log" >&2; exit 1; }

# CELL MODELS AND BENCH
python3 "$root/tests/scan_shift/generate.py" \
  --netlist "$work/netlist.v" \
  --chains "$chains" \
  --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" \
  --models-dir "$root/models" \
  --out "$work"

# SIMULATION
mapfile -t macros < "$work/macros.txt"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.sv" "$work/cells.v" "${macros[@]}" "$work/netlist.v"

# vvp returns 1 from $fatal. The pass line is required as well, so that a
# crash or an early $finish is never taken as a pass.
cd "$work"
status=0
timeout 1800 vvp -n scan_shift.vvp | tee scan_shift.log || status=$?
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' scan_shift.log; then
  echo "scan shift check failed (exit $status)" >&2
  exit 1
fi
