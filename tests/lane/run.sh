#!/bin/sh
# Lane testbench runs
#
# Usage: tests/lane/run.sh [case ...]
# With no case, every folder in tests/cases is run plainly and under two
# stress levels, the workload again with a slow refill, and two cases with a
# reset in mid-traffic. RAY_SLOTS=n builds the lane with another slot count
# from a copy of the package in the build folder.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lane
cases=tests/cases
mkdir -p "$build"

# choose the package
package=rtl/rtu_pkg.sv
obj=$build/obj
if [ -n "${RAY_SLOTS:-}" ]; then
  package=$build/rtu_pkg_slots$RAY_SLOTS.sv
  obj=$build/obj_slots$RAY_SLOTS
  sed "s/localparam int RAY_SLOTS = [0-9]*;/localparam int RAY_SLOTS = $RAY_SLOTS;/" rtl/rtu_pkg.sv > "$package"
fi

# build
echo "building the lane testbench in $obj"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module rtu_lane_tb -Mdir "$obj" -o rtu_lane_tb \
    "$package" \
    rtl/rtu_fp_pkg.sv \
    rtl/rtu_lane_pkg.sv \
    rtl/rtu_fp_sub.sv \
    rtl/rtu_fp_mul.sv \
    rtl/rtu_node_setup.sv \
    rtl/rtu_plane_unit.sv \
    rtl/rtu_box_tester.sv \
    rtl/rtu_lane_slots.sv \
    rtl/rtu_lane_stack.sv \
    rtl/rtu_lane_sort.sv \
    rtl/rtu_lane_pop.sv \
    rtl/rtu_lane_fetch.sv \
    rtl/rtu_lane_record.sv \
    rtl/rtu_lane_response.sv \
    rtl/rtu_lane_issue.sv \
    rtl/rtu_lane.sv \
    tests/lane/rtu_lane_tb.sv > "$obj.log" 2>&1; then
  tail -40 "$obj.log"
  echo "FAIL build"
  exit 1
fi

# list the cases
if [ $# -gt 0 ]; then
  names="$*"
else
  names=$(ls "$cases")
fi

# run one configuration
failed=0
passed=0

logs=$obj.logs
mkdir -p "$logs"

run() {
  label=$1
  shift
  log=$logs/$label.log
  echo "running $label"
  if "$obj/rtu_lane_tb" "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    grep -E "box tests per cycle|shortest|without a test" "$log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    grep -E "ERROR|Error|FAIL" "$log" | head -5 | sed 's/^/  /'
    echo "  FAIL $label (log $log)"
  fi
}

for name in $names; do
  run "$name" +case="$cases/$name"
  run "$name-stress1" +case="$cases/$name" +stress=1 +seed=1
  run "$name-stress2" +case="$cases/$name" +stress=2 +seed=2
done

# the workload with the top's slowest refill, and a reset in mid-traffic
for name in $names; do
  if [ "$name" = workload ]; then
    run "$name-refill8" +case="$cases/$name" +refill_delay=8
  fi
  if [ "$name" = random ] || [ "$name" = overflow ]; then
    run "$name-reset" +case="$cases/$name" +stress=1 +seed=3 +reset_at=6000
  fi
done

echo "lane testbench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
