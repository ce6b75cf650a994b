#!/usr/bin/env bash
# ===========================================================================
# run_eco_verdict.sh : the ECO stage's verdict on written status lines
# ===========================================================================

# Each case in tests/cases/eco_verdict holds the functional-mode status line
# of an ECO stage's input (input.txt) and of its result (result.txt). The
# verdict must pass case "pass" and fail every other case with its reason.

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/eco_verdict
command -v tclsh > /dev/null || { echo "eco_verdict test: FAIL, tclsh not installed"; exit 1; }

# Case, expected verdict and the text its output must hold
expected=(
  "pass         PASS  eco verdict: PASS"
  "clock_pins   FAIL  3 clock-net pins over their limits"
  "signal_pins  FAIL  3 signal pins over their limits against 2"
  "setup        FAIL  setup -0.047 ns against 0.19"
  "old_format   FAIL  no status line for the input"
)

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
for line in "${expected[@]}"; do
  read -r name verdict text <<< "$line"
  [ -f "$cases/$name/input.txt" ] && [ -f "$cases/$name/result.txt" ] || {
    echo "eco_verdict test: FAIL, case $name is missing"; failures=$((failures + 1)); continue; }
  mkdir -p "$work/$name"
  cp "$cases/$name/input.txt" "$work/$name/8_eco_input_func.log"
  cp "$cases/$name/result.txt" "$work/$name/8_eco_check_func.log"
  output=$(tclsh "$root/flow/eco_verdict.tcl" "$work/$name" func 2>&1)
  status=$?
  got=$([ $status -eq 0 ] && echo PASS || echo FAIL)
  if [ "$got" != "$verdict" ] || ! grep -qF -- "$text" <<< "$output"; then
    echo "eco_verdict test: FAIL, case $name gave $got (expected $verdict with '$text'):"
    echo "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "eco_verdict case $name: $got as expected"
  fi
done
[ ${#expected[@]} -eq $(ls -d "$cases"/*/ | wc -l) ] || {
  echo "eco_verdict test: FAIL, $(ls -d "$cases"/*/ | wc -l) case folders against ${#expected[@]} listed"; failures=$((failures + 1)); }
if [ $failures -gt 0 ]; then
  echo "eco_verdict test: FAIL, $failures of ${#expected[@]} cases"
  exit 1
fi
echo "eco_verdict test: PASS, ${#expected[@]} cases"
