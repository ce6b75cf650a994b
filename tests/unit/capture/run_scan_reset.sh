#!/usr/bin/env bash
# ===========================================================================
# run_scan_reset.sh : a front-end reset in scan mode needs no clock edge
# ===========================================================================
#
# Builds scan_reset_tb on the RTL and runs it; then runs it once with a
# seeded error, which must fail, and once on a copy of the RTL whose
# sample_valid register has lost its reset (mutant 9 of the run records,
# made by the same text edit as the mutant proofs), which must fail too.
# SCAN_RESET_BUILD gives the build folder, relative to the project root.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/${SCAN_RESET_BUILD:-build/unit_scan_reset}
cd "$root"
rm -rf "$build"
mkdir -p "$build/mutant_rtl"

units=(reset_sync.sv fe_capture.sv fe_decimator.sv fe_packer.sv)

build_bench() {   # folder of the RTL, name of the build
  local rtl_dir=$1 name=$2
  local sources=()
  for unit in "${units[@]}"; do sources+=("$rtl_dir/$unit"); done
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_reset_tb --Mdir "$build/$name" -o scan_reset_tb \
      tests/unit/capture/scan_reset_tb.sv "${sources[@]}" > "$build/$name.build.log" 2>&1; then
    grep -m 10 '%Error' "$build/$name.build.log" || tail -20 "$build/$name.build.log"
    echo "scan reset: FAIL, the bench does not build ($name)"
    exit 1
  fi
}

# Verdict of one run: pass, fail (a SCAN RESET FAIL line) or broken.
verdict() {   # log
  if grep -q '^SCAN RESET FAIL' "$1"; then echo fail
  elif grep -q '^SCAN RESET PASS$' "$1"; then echo pass
  else echo broken; fi
}

# The mutant copy of the RTL
cp rtl/reset_sync.sv rtl/fe_decimator.sv rtl/fe_packer.sv "$build/mutant_rtl/"
python3 - "$build/mutant_rtl" <<'PY' || { echo "scan reset: FAIL, the mutant copy was not written"; exit 1; }
import sys
sys.path.insert(0, "tests/formal")
import formal_proofs
mutation = dict(formal_proofs.MUTATIONS["sample_valid_lost_reset"], rename=False)
formal_proofs.MUTATIONS["sample_valid_lost_reset_in_place"] = mutation
formal_proofs.write_mutant("sample_valid_lost_reset_in_place", sys.argv[1])
PY
[ -f "$build/mutant_rtl/fe_capture.sv" ] || { echo "scan reset: FAIL, no mutant copy"; exit 1; }

build_bench rtl design
build_bench "$build/mutant_rtl" mutant

"$build/design/scan_reset_tb" > "$build/design.log" 2>&1 || true
"$build/design/scan_reset_tb" +seed_error > "$build/seeded.log" 2>&1 || true
"$build/mutant/scan_reset_tb" > "$build/mutant.log" 2>&1 || true

status=0
report() {   # label, log, expected verdict
  local got
  got=$(verdict "$2")
  local line
  line=$(grep -m 1 '^SCAN RESET FAIL\|^scan reset:' "$2" || true)
  if [ "$got" = "$3" ]; then
    printf 'scan reset %-10s PASS  (%s as expected) %s\n' "$1" "$got" "$line"
  else
    printf 'scan reset %-10s FAIL  (%s, expected %s) %s\n' "$1" "$got" "$3" "$line"
    status=1
  fi
}
report design "$build/design.log" pass
report seeded "$build/seeded.log" fail
report mutant_9 "$build/mutant.log" fail
grep '^scan reset:' "$build/design.log" || { echo "scan reset: FAIL, no summary"; status=1; }
exit $status
