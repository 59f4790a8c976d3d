#!/bin/sh
# Flat timing in every mode and corner

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "flat timing: cannot run: $1"
  echo "FAIL flat timing"
  exit 1
}

# Take each level's netlist, their SPEFs at SS and at FF, and a work folder. FLAT_TIMING_RUN holds
# the router's command, which takes the script last.
[ $# -eq 7 ] || fail "usage: flat_timing.sh TOP_NETLIST LANE_NETLIST TOP_SPEF_SS LANE_SPEF_SS TOP_SPEF_FF LANE_SPEF_FF WORK"
[ -n "${FLAT_TIMING_RUN:-}" ] || fail "FLAT_TIMING_RUN is not set"
top_netlist=$1
lane_netlist=$2
work=$7
timeout=${FLAT_TIMING_TIMEOUT:-1800}

# check every input before the first run
for path in "$top_netlist" "$lane_netlist" "$3" "$4" "$5" "$6"; do
  [ -r "$path" ] || fail "missing $path"
done
mkdir -p "$work"

# one session for each corner and mode
failures=0
for corner in SS FF; do
  if [ $corner = SS ]; then top_spef=$3; lane_spef=$4; else top_spef=$5; lane_spef=$6; fi
  for mode in func scan_shift; do
    log=$work/flat_${mode}_$corner.log
    echo "flat timing: $mode at $corner, log in $log"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef \
      timeout "$timeout" $FLAT_TIMING_RUN scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -e '^flat timing:' -e '^PASS' -e '^FAIL' "$log" | grep -v 'flat timing: parasitics read'
    if [ $status -ne 0 ] || ! grep -q "^PASS flat timing $mode $corner" "$log"; then
      [ $status -eq 124 ] && echo "flat timing: $mode at $corner passed its time-out of $timeout s"
      failures=$((failures + 1))
    fi
  done
done

# judge the runs
if [ $failures -eq 0 ]; then
  echo "PASS flat timing: both modes at SS and FF"
  exit 0
fi
echo "FAIL flat timing: $failures of 4 runs"
exit 1
