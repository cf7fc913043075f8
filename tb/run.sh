#!/bin/sh
set -e
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"

RUNS="test=workload
test=updates
test=capacity
test=resets,seed=1
test=reset_sweep,seed=2
test=ahb
test=bist
test=bist_midrebuild
test=tap_reset"

if [ "$1" != "--no-build" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Itb --top-module setebos_lpm_tb \
    --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    rtl/lpm_pkg.sv $(ls rtl/*.sv | grep -v lpm_pkg.sv) tb/models/*.sv tb/setebos_lpm_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
else
  shift
fi

only="$1"
status=0
for run in $RUNS; do
  case "$run" in *"$only"*) ;; *) continue ;; esac
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$out/run.$run.log"
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 $args +period_ns=0.833 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^FIGURE\|^$' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$verdict"
  grep -m3 'BENCH FAIL' "$log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
