#!/bin/sh
# Own throughput run: the top-level testbench with the tester probe, which counts the
# testers' busy cycles over the counters' own window, holds the counters to it exactly and
# both to eight box tests a cycle. The last run lengthens the node latency, which must
# starve the testers and fail.

set -u
cd "$(dirname "$0")/../.."

build=build/throughput
jobs=${JOBS:-2}
mkdir -p $build

packages="rtl/rtu_pkg.sv rtl/rtu_fp_pkg.sv"
for file in rtl/*_pkg.sv; do
  case " $packages " in
    *" $file "*) ;;
    *) packages="$packages $file" ;;
  esac
done
sources=""
for file in rtl/*.sv rtl/models/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

echo "building the testbench with the tester probe in $build"
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module urmston_rtu_tb \
    +define+TESTER_PROBE +incdir+tests/throughput \
    -Mdir $build/obj -o urmston_rtu_tb $packages $sources tb/*.sv > $build/build.log 2>&1; then
  tail -n 20 $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

failures=0

# judge a sustained run: the counters equal to the testers, both at eight box tests a cycle
run_sustained() {
  echo "running $1"
  $build/obj/urmston_rtu_tb +test=$1 +period_ns=1.111 > $build/$1.log 2>&1
  status=$?
  last=$(grep -v '^- ' $build/$1.log | tail -n 1)
  grep -h "FIGURE" $build/$1.log
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $build/$1.log &&
     grep -q "FIGURE tester_box_tests_per_cycle" $build/$1.log; then
    echo "PASS  $1"
  else
    echo "FAIL  $1: $(grep -m 1 'BENCH FAIL' $build/$1.log || echo "$last")"
    grep -m 4 '^ERROR' $build/$1.log
    failures=$((failures + 1))
  fi
}

run_sustained workload

# Rays of equal length free their slots in bursts, which the refill arbiter must spread over
# the lanes to keep every tester busy.
run_sustained equal

# bad input: node responses 40 cycles late starve the testers, which both the counters and the probe must report
echo "running workload with a node latency of 40 cycles"
$build/obj/urmston_rtu_tb +test=workload +node_latency=40 +period_ns=1.111 > $build/starved.log 2>&1
last=$(grep -v '^- ' $build/starved.log | tail -n 1)
grep -h "FIGURE" $build/starved.log
if grep -q "counters give .* below the target" $build/starved.log &&
   grep -q "testers took .* below the target" $build/starved.log && [ "$last" != "BENCH PASS" ]; then
  echo "PASS  starved workload fails on the counters and on the probe, as it must"
else
  echo "FAIL  starved workload was not caught by both the counters and the probe: $last"
  failures=$((failures + 1))
fi

echo "$failures failed"
[ $failures -eq 0 ]
