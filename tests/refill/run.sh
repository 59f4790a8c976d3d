#!/bin/sh
# Refill path unit testbench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/refill/bench}
rtl=${RTL:-$root/rtl}
seeds=${SEEDS:-"1 2 3 4 5"}

sources="
  $rtl/rtu_pkg.sv
  $rtl/rtu_refill_pkg.sv
  $rtl/models/fakeram7_256x256.sv
  $rtl/rtu_sram_pool.sv
  $rtl/rtu_refill_butterfly.sv
  $rtl/rtu_refill_network.sv
  $rtl/rtu_refill_route.sv
  $rtl/rtu_send_register.sv
  $rtl/rtu_stage_window.sv
  $rtl/rtu_refill_arbiter.sv
  $rtl/rtu_ray_pool.sv
  $rtl/rtu_refill_path.sv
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
    grep -E "^(routing|grant round|lane 6|traffic|drain|lanes full|refill bound|worst|wait bound|latency|rays|ray port|PASS)" "$build/seed$seed.log"
  else
    grep -m 20 '^ERROR' "$build/seed$seed.log" || true
    tail -n 5 "$build/seed$seed.log"
    status=1
  fi
done
exit $status
