#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patches=$root/tests/faults/bench
work=$root/build/checks/bench_faults

# EXPECTED FAILURES
# Each row gives a patch, a run (the start of its entry in the bench's plusargs)
# and a text that one of the run's ERROR lines must contain.
expected=(
  "tx_sync_four|+test=resets|check tx_reset_first_cycle not met (0 of 6 resets, first beat 12, 12, 12, 12, 12, 12 core cycles"
  "tx_sync_four|+test=crossings|check tx_reset_phase_0 not met (first beat taken 12 core cycles after the third clk_tx edge"
  "receive_not_held|+test=resets|credit message for source 3 (crd_seq 1) with no cell outstanding"
  "receive_not_held|+test=crossings|credit source 2 seq 0: crd_lost 0 crd_chunks 2, expected 0 and 4"
  "ring_reset_keeps_written|+test=resets|check ring_reset_keeps_timeout not met (skip 1035 core cycles"
  "ring_reset_keeps_written|+test=crossings|ring reset 0 core cycles after a TIMEOUT write: skip after 1035 core cycles, neither 250 nor 600"
  "timeout_sent_once|+test=crossings|core reset 13 core cycles after a TIMEOUT write of 250: first beat in time, skip after 1035 core cycles"
  "phase_frozen|+test=crossings|cell of source 4, 201 bytes, with unknown tag"
  "phase_frozen|+test=resets|beat repeated on the packet bus"
  "transmit_valid_kept|+test=resets|beat repeated on the packet bus"
  "transmit_valid_kept|+test=random +seed=1|pkt_valid high at clk_tx edge E0+13 after a divider reset"
  "held_outputs_unmasked|+test=resets|clk_rx and clk_tx held: crd_init 1, crd_valid 1, pkt_valid 0"
  "held_outputs_unmasked|+test=crossings|clk_rx and clk_tx held: crd_init 0, crd_valid 0, pkt_valid 1"
  "reset_first_edge|+test=resets|crd_init high at the first clk_rx edge after rx_rst_n fell"
  "reset_first_edge|+test=resets|pkt_valid or pkt_* changed before the beat was taken"
  "reset_first_edge|+test=resets|ring output 0 0000000000000000, expected 2ac00000524f4201"
)

rows_of() {
  local row
  for row in "${expected[@]}"; do
    [[ ${row%%|*} == "$1" ]] && echo "$row"
  done
  return 0
}

# ONE PATCH
# A worker builds and runs one patched copy and prints one result line per row.
# The C++ is compiled with one job, since three workers run side by side.
if [[ ${1:-} == --one ]]; then
  name=$2
  dir=$work/$name
  mapfile -t rows < <(rows_of "$name")

  missed() {
    local row rest
    for row in "${rows[@]}"; do
      rest=${row#*|}
      echo "FAULT MISSED $name ${rest%%|*}: $1"
    done
    exit 0
  }

  [[ ${#rows[@]} -gt 0 ]] || { echo "FAULT MISSED $name: no expected failure is listed"; exit 0; }
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  [[ -f $patches/$name.patch ]] || missed "no patch $patches/$name.patch"
  patch -d "$dir" -p1 --fuzz=0 --no-backup-if-mismatch < "$patches/$name.patch" > "$dir/patch.log" 2>&1 ||
    missed "the patch does not apply (see $dir/patch.log)"

  # BUILD
  design() { python3 -c "import json, sys; d = json.load(open('$root/design.json')); $1" "${@:2}"; }
  mapfile -t files < <(design "print('\n'.join(d['files']))")
  mapfile -t bench < <(design "print('\n'.join(d['bench']['files']))")
  period=$(design "print(d['clocks'][0]['period_ns'])")
  cd "$root"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" --cc --main --exe --prefix Vbench \
    --top-module moreen_rob_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
    --output-split-cfuncs 1000 -I"$root/tb" -I"$dir/rtl" "$root"/models/*.sv "${files[@]/#rtl\//$dir/rtl/}" \
    "${bench[@]}" > "$dir/build.log" 2>&1 || missed "Verilator failed (see $dir/build.log)"
  make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$dir/compile.log" 2>&1 ||
    missed "the C++ build failed (see $dir/compile.log)"

  # RUNS
  # The runs start as in sign-off, from the repository root with +verilator+seed+1 first
  # and the core period last.
  for row in "${rows[@]}"; do
    rest=${row#*|}
    run=${rest%%|*}
    message=${rest#*|}
    plusargs=$(design "m = [p for p in d['bench']['plusargs'] if (p + ' ').startswith(sys.argv[1] + ' ')]; print(m[0] if len(m) == 1 else '')" "$run")
    if [[ -z $plusargs ]]; then
      echo "FAULT MISSED $name $run: no single run of the bench starts with these plusargs"
      continue
    fi
    log=$dir/$(tr -c 'a-z0-9=\n' '_' <<< "${run#+}").log
    status=0
    [[ -f $log ]] || timeout 300 "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 ||
      status=$?
    first_error=$(grep -m 1 '^ERROR' "$log" | cut -c 1-160 || true)
    if [[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      echo "FAULT MISSED $name $run: the run passed"
    elif grep '^ERROR' "$log" | grep -qF -- "$message"; then
      echo "FAULT CAUGHT $name $run: $message"
    else
      echo "FAULT MISSED $name $run: failed (exit $status) without the expected error, first: ${first_error:-none}"
    fi
  done
  exit 0
fi

# ALL PATCHES
if [[ $# -gt 0 ]]; then
  names=("$@")
else
  names=()
  for file in "$patches"/*.patch; do
    names+=("$(basename "$file" .patch)")
  done
fi
rows_wanted=0
for name in "${names[@]}"; do
  count=$(rows_of "$name" | wc -l)
  rows_wanted=$((rows_wanted + (count > 0 ? count : 1)))
done

mkdir -p "$work"
printf '%s\n' "${names[@]}" | xargs -P 3 -I {} "$0" --one {} | tee "$work/bench_faults.log" || true
results=$(grep -c '^FAULT ' "$work/bench_faults.log" || true)
caught=$(grep -c '^FAULT CAUGHT' "$work/bench_faults.log" || true)
if [[ $caught -eq $rows_wanted && $results -eq $rows_wanted ]]; then
  echo "BENCH FAULTS PASS: $caught of $rows_wanted runs failed as expected on ${#names[@]} patches"
else
  echo "BENCH FAULTS FAIL: $caught of $rows_wanted runs failed as expected on ${#names[@]} patches," \
    "$((rows_wanted - results)) results missing"
  exit 1
fi
