#!/bin/sh
# Reset bench in four states

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# Take the RTL folder and a work folder. FOURSTATE_SIMULATE holds the simulator's command, which
# takes a file list last.
rtl=${1:-rtl}
work=${2:-build/checks/fourstate}
timeout=${FOURSTATE_TIMEOUT:-1800}

fail() {
  echo "four-state reset: cannot run: $1"
  echo "FAIL four-state reset"
  exit 1
}

# check the inputs
[ -n "${FOURSTATE_SIMULATE:-}" ] || fail "FOURSTATE_SIMULATE is not set"
for package in rtu_pkg rtu_fp_pkg rtu_lane_pkg rtu_refill_pkg; do
  [ -r "$rtl/$package.sv" ] || fail "missing $rtl/$package.sv"
done
[ -r "$rtl/urmston_rtu.sv" ] || fail "missing $rtl/urmston_rtu.sv"

# list the sources, packages first
mkdir -p "$work"
list=$work/files.f
: > "$list"
for package in rtu_pkg rtu_fp_pkg rtu_lane_pkg rtu_refill_pkg; do
  realpath "$rtl/$package.sv" >> "$list"
done
for file in "$rtl"/*.sv "$rtl"/models/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) realpath "$file" >> "$list" ;;
  esac
done
echo "$root/tests/fourstate/reset_tb.sv" >> "$list"
echo "four-state reset: $(wc -l < "$list") files from $rtl, log in $work/reset.log"

# simulate, showing the bench's progress
started=$(date +%s)
: > "$work/reset.log"
timeout "$timeout" $FOURSTATE_SIMULATE "$(realpath "$list")" > "$work/reset.log" 2>&1 &
simulation=$!
tail -n +1 -f "$work/reset.log" --pid=$simulation 2>/dev/null | grep --line-buffered -e '^phase' -e '^reset' -e 'ERROR' -e 'BENCH' -e 'rror'
wait $simulation
status=$?
seconds=$(( $(date +%s) - started ))

# judge the run
if [ $status -eq 124 ]; then
  echo "four-state reset: cannot run: the simulation passed its time-out of $timeout s"
  echo "FAIL four-state reset"
  exit 1
fi
if [ $status -eq 0 ] && grep -q '^RESET BENCH PASS' "$work/reset.log" && ! grep -q -e 'BENCH FAIL' -e 'ERROR' "$work/reset.log"; then
  echo "PASS four-state reset: $(grep '^reset bench:' "$work/reset.log" | sed 's/^reset bench: //') in $seconds s"
  exit 0
fi
tail -n 5 "$work/reset.log"
echo "FAIL four-state reset: exit status $status, see $work/reset.log"
exit 1
