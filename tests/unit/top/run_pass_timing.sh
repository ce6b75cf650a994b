#!/usr/bin/env bash
# ===========================================================================
# run_pass_timing.sh : verify run times and marker margins, 4 to 7 lanes
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
lane_counts=(4 5 6 7)
started=$(date +%s)
cd "$root"

# RTL files that design.json lists, unless RTL names them
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Build and run one lane count
check_lanes() {
  local lanes=$1
  local build=$root/build/pass_timing/$lanes
  mkdir -p "$build"
  rm -f "$build/run.log" "$build/obj/pass_timing_tb"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --top-module pass_timing_tb -GLANES="$lanes" --Mdir "$build/obj" -o pass_timing_tb \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" \
      tb/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/unit/top/pass_timing_tb.sv \
      > "$build/build.log" 2>&1; then
    {
      echo "TIMING FAIL lanes $lanes: the bench does not build"
      grep -m 10 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    } > "$build/run.log"
    return 0
  fi
  "$build/obj/pass_timing_tb" > "$build/run.log" 2>&1 || true
}

# Two lane counts side by side, two threads each
check_lanes 4 &
check_lanes 5 &
wait
check_lanes 6 &
check_lanes 7 &
wait

# Verdicts, with a missing summary line counted as a failure
failed=0
for lanes in "${lane_counts[@]}"; do
  log=build/pass_timing/$lanes/run.log
  summary=$(grep -s "^TIMING lanes $lanes:" "$log" || true)
  first_failure=$(grep -s -m 1 '^TIMING FAIL' "$log" || true)
  if [ -z "$summary" ]; then
    echo "TIMING FAIL lanes $lanes: no summary line in $log"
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

# Seeded error, which must fail the four-lane bench on its bound
seeded=build/pass_timing/4/seeded.log
rm -f "$seeded"
if [ -x build/pass_timing/4/obj/pass_timing_tb ]; then
  build/pass_timing/4/obj/pass_timing_tb +seed_error > "$seeded" 2>&1 || true
fi
if grep -qs '^TIMING FAIL .*run of [0-9]* cycles, bound' "$seeded" \
    && grep -qs '^TIMING lanes 4:.*, FAIL$' "$seeded"; then
  echo "seeded error: caught ($(grep -m 1 '^TIMING FAIL' "$seeded"))"
else
  echo "TIMING FAIL seeded error: the bound check did not fail, see $seeded"
  failed=1
fi

seconds=$(( $(date +%s) - started ))
if [ $failed -eq 0 ]; then
  echo "pass_timing PASS in $seconds s"
else
  echo "pass_timing FAIL in $seconds s"
fi
exit $failed
