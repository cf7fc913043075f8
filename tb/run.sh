#!/bin/sh
set -e
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

RUNS="test=workload
test=updates
test=capacity
test=resets,seed=1
test=tap_ahb
test=bist
test=seed_cases
test=groups
test=shared
test=join
test=join_abort
test=march_faults,sram_fault=3:sa0:0:5+9:sa1:255:100+8:cf:200:7:4+10:cf:9:40:250+13:sa0:17:30+15:cf:104:12:6+23:sa0:64:8+25:cf:176:77:4+34:sa0:3:120+28:cf:250:33:6+1:sa0:2047:3+2:cf:1500:20:4"

# The top instantiates a few kit cells by name.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

if [ "$1" != "--no-build" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Itb -Itests/cases --top-module setebos_lpm_tb \
    --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    rtl/lpm_pkg.sv $(ls rtl/*.sv | grep -v lpm_pkg.sv) tb/models/*.sv -v "$cells" tb/setebos_lpm_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
else
  shift
fi

only="$1"
status=0
for run in $RUNS; do
  case "$run" in *"$only"*) ;; *) continue ;; esac
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  name=$(echo "$run" | sed 's/,sram_fault=.*//')
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 $args +period_ns=0.833 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^FIGURE\|^$' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep -m3 'BENCH FAIL' "$log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
