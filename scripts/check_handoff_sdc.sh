#!/bin/bash
# Hand-off constraints against the project's

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "handoff timing: cannot run: $1"
  echo "FAIL handoff timing"
  exit 1
}

# Take the level, its netlist and parasitics, the lane's views for the top (or "-"), a work folder,
# and one or more cases MODE:CORNER:SDC:REFERENCE, where REFERENCE holds the slack that a session
# with the project's constraints found on the same netlist and parasitics. HANDOFF_TIMER holds the
# timer's command, which takes the script last.
[ $# -ge 6 ] || fail "usage: check_handoff_sdc.sh LEVEL NETLIST SPEF BLOCK_LIBS WORK MODE:CORNER:SDC:REFERENCE..."
[ -n "${HANDOFF_TIMER:-}" ] || fail "HANDOFF_TIMER is not set"
level=$1
netlist=$2
spef=$3
block_libs=$4
work=$5
shift 5
tolerance=${HANDOFF_TOLERANCE_PS:-3}
timeout=${HANDOFF_TIMEOUT:-1800}
[ "$block_libs" = "-" ] && block_libs=""
mkdir -p "$work"

# check every input, and that each constraint file stands alone
for case in "$@"; do
  IFS=: read -r mode corner sdc reference <<< "$case"
  for path in "$netlist" "$spef" "$sdc" "$reference"; do
    [ -r "$path" ] || fail "missing $path"
  done
  if grep -n -E '^[[:space:]]*source[[:space:]]|/opt/|reference_pin|at_mean_arrival' "$sdc" | head -3 | grep .; then
    echo "FAIL handoff timing $level $mode $corner: $sdc does not stand alone"
    exit 1
  fi
done

# one fresh session for each case, side by side
for case in "$@"; do
  IFS=: read -r mode corner sdc reference <<< "$case"
  block_lib=""
  for lib in $block_libs; do
    case $lib in *_$corner.lib) block_lib=$lib ;; esac
  done
  echo "handoff timing: $level $mode at $corner with $sdc"
  HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_NETLIST=$netlist HANDOFF_SPEF=$spef \
    HANDOFF_BLOCK_LIBS=$block_lib HANDOFF_SDC=$sdc HANDOFF_RESULT=$work/$mode.$corner.handoff \
    timeout "$timeout" $HANDOFF_TIMER scripts/handoff_sdc.tcl > "$work/$mode.$corner.handoff.log" 2>&1 &
done
wait

# Compare setup and hold of each case with the project's figures.
failures=0
printf "%-12s %-11s %-6s %-6s %10s %10s %8s\n" level mode corner check project handoff diff
for case in "$@"; do
  IFS=: read -r mode corner sdc reference <<< "$case"
  result=$work/$mode.$corner.handoff
  if [ ! -s "$result" ]; then
    grep -e '^handoff sdc: cannot run' -e '^Error' "$work/$mode.$corner.handoff.log" | head -3
    echo "FAIL handoff timing $level $mode $corner: no result, see $work/$mode.$corner.handoff.log"
    failures=$((failures + 1))
    continue
  fi
  read -r _ project_setup _ project_hold < "$reference"
  read -r _ handoff_setup _ handoff_hold < "$result"
  for check in setup hold; do
    if [ $check = setup ]; then project=$project_setup; handoff=$handoff_setup; else project=$project_hold; handoff=$handoff_hold; fi
    diff=$(awk -v a="$handoff" -v b="$project" 'BEGIN { printf "%.2f", a - b }')
    printf "%-12s %-11s %-6s %-6s %10s %10s %8s\n" "$level" "$mode" "$corner" $check "$project" "$handoff" "$diff"
    if awk -v d="$diff" -v t="$tolerance" 'BEGIN { exit !(d > t || d < -t) }'; then
      echo "FAIL handoff timing $level $mode $corner: $check slack differs by $diff ps, more than $tolerance ps"
      failures=$((failures + 1))
    fi
  done
done

# judge the cases
if [ $failures -eq 0 ]; then
  echo "PASS handoff timing $level: $# cases within $tolerance ps of the project's constraints"
  exit 0
fi
echo "FAIL handoff timing $level: $failures figures off"
exit 1
