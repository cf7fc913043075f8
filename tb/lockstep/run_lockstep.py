import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--design", default="designs/setebos_lpm.json")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

# RUNS
# A run is named by its test, and takes its plusargs from the design description.
design = json.load(open(args.design))
period = design["clocks"][0]["period_ns"]
plusargs = {}
for entry in design["bench"]["plusargs"]:
    test = re.search(r"\+test=(\S+)", entry).group(1)
    plusargs[test] = entry.split()
for name in args.runs:
    if name not in plusargs:
        sys.exit(f"no bench run {name} in {args.design}")


def run(name):
    log = f"{args.out}/run.{name}.log"
    command = ["stdbuf", "-oL", args.bench, "+verilator+seed+1", *plusargs[name], f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return name, log, status, time.time() - start


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run, args.runs))

# RESULTS
failures = 0
total_cycles = 0
rises = {}
falls = {}
print(f"{'run':<14} {'seconds':>8} {'cycles':>9} {'lane 1 values':>14} {'changes':>8}  verdict")
for name, log, status, seconds in results:
    text = open(log, errors="replace").read()
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    bench_pass = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    verdict = next((line for line in lines if line.startswith("LOCKSTEP PASS")
                    or line.startswith("LOCKSTEP FAIL")), "LOCKSTEP FAIL: no verdict")
    cycles = re.search(r"^LOCKSTEP cycles (\d+)", text, re.M)
    values = re.search(r"^LOCKSTEP lane 1 offset values (\d+) changes (\d+)", text, re.M)
    for lane, bit, up, down in re.findall(
            r"^LOCKSTEP lane (\d) offset\[(\d)\] rises (\d+) falls (\d+)", text, re.M):
        key = (int(lane), int(bit))
        rises[key] = rises.get(key, 0) + int(up)
        falls[key] = falls.get(key, 0) + int(down)
    if cycles:
        total_cycles += int(cycles.group(1))
    ok = status == 0 and bench_pass and verdict == "LOCKSTEP PASS"
    if not ok:
        failures += 1
        if verdict == "LOCKSTEP PASS":
            verdict = f"bench did not pass (exit {status})"
    print(f"{name:<14} {seconds:8.1f} {cycles.group(1) if cycles else '-':>9} "
          f"{values.group(1) if values else '-':>14} {values.group(2) if values else '-':>8}  {verdict}")

# ACTIVITY
# The state counts as driven when every offset bit of both lanes rose and fell.
print()
print(f"{'register':<34} {'rises':>9} {'falls':>9}")
undriven = 0
for lane in range(2):
    for bit in range(5):
        up = rises.get((lane, bit), 0)
        down = falls.get((lane, bit), 0)
        print(f"u_engine.g_lane[{lane}].u_lane.offset[{bit}] {up:9d} {down:9d}")
        if up == 0 or down == 0:
            undriven += 1
print(f"{total_cycles} core cycles compared in {len(results)} runs")

if failures:
    print(f"LANE LOCKSTEP FAIL: {failures} of {len(results)} runs")
    sys.exit(1)
if undriven:
    print(f"LANE LOCKSTEP FAIL: {undriven} offset bits never both rose and fell")
    sys.exit(1)
print("LANE LOCKSTEP PASS")
