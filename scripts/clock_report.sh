#!/usr/bin/env bash
# ===========================================================================
# clock_report.sh : clock report at every corner and mode
# ===========================================================================

# usage: [CLOCK_SPEF_SS=ss.spef CLOCK_SPEF_TT=tt.spef CLOCK_SPEF_FF=ff.spef] \
#        scripts/clock_report.sh DATABASE.odb [WORK_DIR]
# SRAM_VIEWS defaults to the sram folder beside the database.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fail() {
  echo "clock_report: FAIL, $*"
  exit 1
}

[ $# -ge 1 ] || fail "no database given"
database=$(realpath -s -e "$1" 2>/dev/null) || fail "no database $1"
work=$(realpath -s -m "${2:-$root/build/checks/clock_report}")
sram_views=${SRAM_VIEWS:-$(dirname "$database")/sram}
[ -d "$sram_views" ] || fail "no SRAM views in $sram_views"
threads=${THREADS:-4}
corners=${CLOCK_CORNERS:-ss tt ff}
modes=${CLOCK_MODES:-func shift}

command -v openroad > /dev/null || fail "openroad not installed"
command -v timeout > /dev/null || fail "timeout not installed"

# ===========================================================================
# Parasitics
# ===========================================================================
# Extracted parasitics serve every corner or none. A run that mixes them
# with placement estimates would compare unlike figures.
declare -A spef=()
given=0
for corner in $corners; do
  variable=CLOCK_SPEF_${corner^^}
  [ -n "${!variable:-}" ] || continue
  spef[$corner]=$(realpath -s -e "${!variable}" 2>/dev/null) || fail "no SPEF ${!variable} for $corner"
  given=$((given + 1))
done
if [ $given -ne 0 ] && [ $given -ne $(wc -w <<< "$corners") ]; then
  fail "SPEF given for ${!spef[*]} only, corners are $corners"
fi

mkdir -p "$work"
rm -f "$work"/clock_*.rpt "$work"/clock_*.log "$work/clock.rpt"

# ===========================================================================
# Corners and modes
# ===========================================================================
verdicts=()
runs=0
failed=0
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_${mode}
    runs=$((runs + 1))
    env -u CLOCK_SPEF_SS -u CLOCK_SPEF_TT -u CLOCK_SPEF_FF \
      PROJECT_DIR="$root" BUILD_DIR="$work" SRAM_VIEWS="$sram_views" THREADS="$threads" \
      STAGE_DB="$database" CLOCK_CORNER="$corner" CLOCK_MODE="$mode" \
      CLOCK_SPEF_${corner^^}="${spef[$corner]:-}" CLOCK_REPORT="$work/clock_$name.rpt" \
      timeout 1800 openroad -exit -no_init -no_splash -threads "$threads" \
        "$root/scripts/clock_report.tcl" > "$work/clock_$name.log" 2>&1
    status=$?

    verdict=$(grep "^clock_report $corner $mode: " "$work/clock_$name.log" | tail -n 1)
    if [ -z "$verdict" ]; then
      verdict="clock_report $corner $mode: FAIL, no verdict, openroad status $status ($(grep -m 1 -E 'Error|Signal' "$work/clock_$name.log" || tail -n 1 "$work/clock_$name.log"))"
    elif [ $status -ne 0 ] && [[ $verdict == *PASS* ]]; then
      verdict="clock_report $corner $mode: FAIL, openroad status $status after a pass"
    fi
    [[ $verdict == "clock_report $corner $mode: PASS"* ]] || failed=$((failed + 1))

    grep "^clock_report $corner $mode [a-z_]*: " "$work/clock_$name.log"
    echo "$verdict"
    verdicts+=("$verdict")
    if [ -f "$work/clock_$name.rpt" ]; then
      cat "$work/clock_$name.rpt" >> "$work/clock.rpt"
      echo >> "$work/clock.rpt"
    fi
  done
done

printf '%s\n' "${verdicts[@]}" >> "$work/clock.rpt"
if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL at $failed of $runs corner and mode runs, report $work/clock.rpt"
  exit 1
fi
echo "clock_report: PASS at $runs corner and mode runs, report $work/clock.rpt"
