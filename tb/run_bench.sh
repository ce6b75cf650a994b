#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh : build and run the testbench with Verilator
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# BENCH_BUILD picks the build folder, relative to the project root
build=$root/${BENCH_BUILD:-build/bench}
# BENCH_LANES sets the replay lanes of the design (4 by default, 4 to 7)
lanes=${BENCH_LANES:-4}
lane_define=
if [ "$lanes" != 4 ]; then
  lane_define=-DBENCH_LANES
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
period_ns=13.333
tests=(workload markers phases registers run_writes banks core_reset fe_reset both_resets fifo_depth lockstep pass_start_push)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Build, with the RTL files that design.json lists unless RTL names them
cd "$root"
mkdir -p "$build"
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/*.sv)
fi
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module finial_cmv_tb -GLANES="$lanes" ${lane_define} --Mdir "$build/obj" -o finial_cmv_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/finial_cmv_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
fi

# Runs, one per test, from the project root
# RUN_ARGS adds runtime options, e.g. "+verilator+rand+reset+2 +verilator+seed+7".
failed=0
total_milliseconds=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  started=$(date +%s%N)
  "$build/obj/finial_cmv_tb" ${RUN_ARGS:-} +test="$test" +period_ns=$period_ns > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - started) / 1000000 ))
  total_milliseconds=$((total_milliseconds + milliseconds))
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  first_failure=$(grep -m 1 'BENCH FAIL' "$log" || true)
  if [ "$verdict" = "BENCH PASS" ] && [ -z "$first_failure" ]; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-12s %-4s %4d.%01d s  %s\n' "$test" "$result" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$first_failure"
done
printf '%-12s %-4s %4d.%01d s\n' total "" $((total_milliseconds / 1000)) $((total_milliseconds % 1000 / 100))
exit $failed
