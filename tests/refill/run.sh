#!/bin/sh
# Refill path unit testbench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/refill/bench}
seeds=${SEEDS:-"1 2 3 4 5"}

sources="
  $root/rtl/rtu_pkg.sv
  $root/rtl/rtu_refill_pkg.sv
  $root/rtl/models/fakeram7_256x256.sv
  $root/rtl/rtu_sram_pool.sv
  $root/rtl/rtu_refill_butterfly.sv
  $root/rtl/rtu_refill_network.sv
  $root/rtl/rtu_refill_route.sv
  $root/rtl/rtu_send_register.sv
  $root/rtl/rtu_stage_window.sv
  $root/rtl/rtu_refill_arbiter.sv
  $root/rtl/rtu_ray_pool.sv
  $root/rtl/rtu_refill_path.sv
  $root/tests/refill/rtu_refill_path_tb.sv
"

echo "building in $build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 \
  -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module rtu_refill_path_tb --Mdir "$build" -o refill_tb \
  $sources > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  echo "running seed $seed"
  if "$build/refill_tb" +seed=$seed > "$build/seed$seed.log" 2>&1 && grep -q '^PASS' "$build/seed$seed.log"; then
    grep -E "^(routing|lane 6|traffic|drain|lanes full|refill bound|worst|latency|rays|ray port|PASS)" "$build/seed$seed.log"
  else
    tail -n 30 "$build/seed$seed.log"
    status=1
  fi
done
exit $status
