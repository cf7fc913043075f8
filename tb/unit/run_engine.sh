#!/bin/sh
# Builds the rebuild engine's unit bench and runs it at two, four and eight seed lanes.
set -e
cd "$(dirname "$0")/../.."
out=build/engine_unit_bench
mkdir -p "$out"
status=0
for lanes in 2 4 8; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
    --top-module lpm_engine_tb -GLANES=$lanes --Mdir "$out/obj_$lanes" -o bench \
    rtl/lpm_pkg.sv rtl/lpm_hash.sv rtl/lpm_sram.sv tb/models/fakeram7_2048x39.sv rtl/lpm_seed_lane.sv \
    rtl/lpm_engine_gather.sv rtl/lpm_engine_ranges.sv rtl/lpm_engine.sv tb/unit/lpm_engine_tb.sv \
    > "$out/build_$lanes.log" 2>&1 || { grep -m5 '%Error' "$out/build_$lanes.log"; exit 1; }
  "$out/obj_$lanes/bench" +seed=$lanes +n=1000 > "$out/run_$lanes.log" 2>&1 || true
  verdict=$(grep -v '^- ' "$out/run_$lanes.log" | tail -1)
  echo "lanes $lanes: $verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
