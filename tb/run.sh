#!/bin/sh
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench}
jobs=${JOBS:-2}
tests=${*:-"workload equal random rst_clk rst_apb apb_busy overflow final drain burst fpspecial nan_tmax"}
mkdir -p $build

# list the sources, packages first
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

# build once
echo "building the testbench in $build"
started=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module urmston_rtu_tb \
    -Mdir $build/obj -o urmston_rtu_tb $packages $sources tb/*.sv > $build/build.log 2>&1; then
  tail -n 20 $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - started )) s"

# run each test and judge it by its last line
failures=0
total=0
for test in $tests; do
  log=$build/$test.log
  begin=$(date +%s.%N)
  $build/obj/urmston_rtu_tb +test=$test +period_ns=1.111 > $log 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk "BEGIN { print $end - $begin }")
  total=$(awk "BEGIN { print $total + $seconds }")
  last=$(grep -v '^- ' $log | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $log; then
    printf "PASS  %-10s %6.2f s\n" "$test" "$seconds"
  else
    printf "FAIL  %-10s %6.2f s  %s\n" "$test" "$seconds" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $log)"
    failures=$((failures + 1))
  fi
done

printf "%d of %d runs failed, %.2f s of simulation\n" "$failures" "$(echo $tests | wc -w)" "$total"
[ $failures -eq 0 ]
