#!/usr/bin/env bash
# Build and run the top-level unit testbenches in Verilator.
# Usage: tests/top_units/run.sh [seeds]   (default 5 seeds per randomized bench)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_units}
seeds=${1:-5}
passed=0
failed=0

mkdir -p "$build"

# Build one bench from the RTL it tests
build_bench() {
  local name=$1
  shift
  echo "building $name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
      --top-module "$name" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench once and count the result
run_bench() {
  local name=$1
  local seed=$2
  local log="$build/$name.seed$seed.log"
  "$build/$name/sim" "+seed=$seed" > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "FAIL\|Assertion failed\|%Error" "$log"; then
    echo "  $(grep "^PASS" "$log")"
    passed=$((passed + 1))
  else
    echo "  FAIL $name seed $seed, see $log"
    grep -m 5 "FAIL\|Assertion failed\|%Error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

rtl=$root/rtl

if build_bench tb_inverse_butterfly \
    "$rtl/rtu_inverse_butterfly.sv" "$root/tests/top_units/tb_inverse_butterfly.sv"; then
  run_bench tb_inverse_butterfly 1
fi

if build_bench tb_leaf_path \
    "$rtl/models/fakeram_256x64.sv" "$rtl/rtu_sram_leaf.sv" "$rtl/rtu_inverse_butterfly.sv" \
    "$rtl/rtu_result_network.sv" "$rtl/rtu_leaf_writer.sv" "$root/tests/top_units/tb_leaf_path.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run_bench tb_leaf_path "$seed"
  done
fi

if build_bench tb_apb_crossing \
    "$rtl/rtu_pkg.sv" "$rtl/rtu_sync.sv" "$rtl/rtu_reset_sync.sv" "$rtl/rtu_apb_regs.sv" \
    "$rtl/rtu_config_sync.sv" "$rtl/rtu_perf_counters.sv" "$root/tests/top_units/tb_apb_crossing.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run_bench tb_apb_crossing "$seed"
  done
fi

if build_bench tb_perf_counters \
    "$rtl/rtu_pkg.sv" "$rtl/rtu_sync.sv" "$rtl/rtu_perf_counters.sv" "$root/tests/top_units/tb_perf_counters.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run_bench tb_perf_counters "$seed"
  done
fi

if build_bench tb_perf_counters_wide \
    "$rtl/rtu_pkg.sv" "$rtl/rtu_sync.sv" "$rtl/rtu_perf_counters.sv" "$root/tests/top_units/tb_perf_counters_wide.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run_bench tb_perf_counters_wide "$seed"
  done
fi

if build_bench tb_texture_pipe \
    "$rtl/models/ICGx1_ASAP7_75t_R.sv" "$rtl/rtu_clock_gate.sv" "$rtl/rtu_texture_pipe.sv" \
    "$root/tests/top_units/tb_texture_pipe.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run_bench tb_texture_pipe "$seed"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
