#!/usr/bin/env bash
# ===========================================================================
# run_interface_timing.sh : interface latencies with four and seven lanes
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
lane_counts=(4 7)
kinds=("register" "host wait" "status" "snapshot_done" "fe_ready" "residue_test" "mask 0")
started=$(date +%s)
cd "$root"

# RTL files that design.json lists, unless RTL names them
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Build one lane count
build_lanes() {
  local lanes=$1
  local build=$root/build/interface_timing/$lanes
  mkdir -p "$build"
  rm -f "$build/run.log" "$build/seeded.log" "$build/obj/interface_timing_tb"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --top-module interface_timing_tb -GLANES="$lanes" --Mdir "$build/obj" -o interface_timing_tb \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" \
      tb/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/unit/top/interface_timing_tb.sv \
      > "$build/build.log" 2>&1; then
    {
      echo "INTERFACE FAIL lanes $lanes bench: the bench does not build"
      grep -m 10 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    } > "$build/run.log"
  fi
}

# Run one lane count, normal or seeded. A hung run is stopped after 300 s.
run_lanes() {
  local lanes=$1
  local log=$2
  shift 2
  local binary=$root/build/interface_timing/$lanes/obj/interface_timing_tb
  if [ -x "$binary" ]; then
    timeout 300 "$binary" "$@" > "$log" 2>&1 || true
  fi
}

# Two builds side by side, two threads each, then three runs
build_lanes 4 &
build_lanes 7 &
wait
run_lanes 4 build/interface_timing/4/run.log &
run_lanes 7 build/interface_timing/7/run.log &
run_lanes 4 build/interface_timing/4/seeded.log +seed_error &
wait

# Verdicts, with a missing summary line counted as a failure
failed=0
for lanes in "${lane_counts[@]}"; do
  log=build/interface_timing/$lanes/run.log
  summary=$(grep -s "^INTERFACE lanes $lanes:" "$log" || true)
  first_failure=$(grep -s -m 1 '^INTERFACE FAIL' "$log" || true)
  grep -s '^FIGURE' "$log" || true
  if [ -z "$summary" ]; then
    echo "INTERFACE FAIL lanes $lanes: no summary line in $log"
    failed=1
  else
    echo "$summary"
    if [[ $summary != *", PASS" ]] || [ -n "$first_failure" ]; then
      failed=1
    fi
  fi
  if [ -n "$first_failure" ]; then
    echo "  first failure: $first_failure"
  fi
done

# Seeded error, which must fail every kind of check with four lanes
seeded=build/interface_timing/4/seeded.log
if ! grep -qs '^INTERFACE lanes 4:.*, FAIL$' "$seeded"; then
  echo "INTERFACE FAIL seeded error: no failing summary line in $seeded"
  failed=1
fi
for kind in "${kinds[@]}"; do
  caught=$(grep -s -m 1 "^INTERFACE FAIL lanes 4 $kind: " "$seeded" || true)
  if [ -n "$caught" ]; then
    echo "seeded error caught: ${caught#INTERFACE FAIL lanes 4 }"
  else
    echo "INTERFACE FAIL seeded error: the $kind check did not fail, see $seeded"
    failed=1
  fi
done

seconds=$(( $(date +%s) - started ))
if [ $failed -eq 0 ]; then
  echo "interface_timing PASS in $seconds s"
else
  echo "interface_timing FAIL in $seconds s"
fi
exit $failed
