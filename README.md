# Setebos-LPM

Setebos-LPM is a four-pipe IPv4 longest-prefix-match lookup block for a data-center switch,
in ASAP7 at 1.2 GHz. Each pipe has a hardened lookup partition, `lpm_pipe`, that takes a
32-bit destination and a 16-bit handle every core cycle and returns a 12-bit next-hop index
12 cycles later. The top level, `setebos_lpm`, holds the AHB-Lite port on the fabric clock,
a 16-entry update queue, the master route store (two 2048x39 SRAMs), the rebuild engine that
rehashes a group on each change and writes whole table words to all four pipes, an IEEE
1149.1 TAP and March C- BIST for all 34 SRAMs.

![Top level placed, 550 x 180 um, with the four partitions as macros](doc/figures/setebos_lpm_placed.png)

*Top level after placement at commit 72b83f8 (run T1 in runs/runs.rst), with a provisional
partition abstract.*

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow through
placement exist for both levels; clock trees, routing, GDS and the sign-off runs are the
next work. See "Open" below.

| Target (requirements) | Measured | Commit, run |
|---|---|---|
| Core clock 1.2 GHz (833 ps) at SS, 5% OCV, 25 ps uncertainty | partition placed WNS -7.3 ps (target at placement: -42 ps); top placed WNS +98.6 ps on a provisional partition view | fad3112 P1; 72b83f8 T1 |
| Lookup latency at most 15 cycles | 12 cycles | bench `workload` (`FIGURE latency_cycles`) |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots, four pipes) | see bench | bench `workload` |
| Partition utilization 52% | 52.0% at placement | fad3112 P1 |
| Eight scan chains per level within 5% of the mean | partition 238 to 239 flops (0.3%); top 569 to 570 entries | fad3112 P1; T1 |
| Cells: partition 22,000 planned, top 17,000 planned | partition 7,937 synthesized, 8,254 placed; top 20,824 at `SEED_LANES` = 2 (specification, "Derived sizes") | fad3112 P1; 72b83f8 |
| Hash fill near 80% | random sets: 59% at 16 words, 49 to 50% at 32 (99% of sets); structured sets 100% | 0bf1fd8 M1 |
| Static IR drop 3% at 1.25 x workload power | not run | |
| Skew 100 ps through the hierarchy, hold buffers under 10%, SLVT at most 35% | SLVT 10.6% of partition cells at placement; the rest not run | fad3112 P1 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes on RTL (bench `bist`); netlists not run | |

### Open
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at both levels.
- Flat timing across the hierarchy, skew through the hierarchy, IR drop at the top with
  bumps on one 50 um grid, and the scan shift simulation through every chip chain.
- Bucket fill of random route sets is below the 80% that the requirements expect
  (doc/capacity.rst); only 224 groups with /24 or /32 routes can be live, and scattered free
  words are never joined (doc/design_review.rst, S1 and S2).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 (standard library only).

## Test command

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants` at the
top and `--only lock,design` for the partition, the partition's flow through global placement
with its constraint, macro, supply and floorplan checks (`make ci-flow`), and `signoff run
--early` on the placed partition and on the top's synthesized netlist. CI calls it through
`.ci/run`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (`tb/run.sh` runs it as signoff does) and simulation models of the SRAMs and the clock-gate cell |
| `model/` | reference model, fill measurement and review cases (Python) |
| `constraints/` | one SDC per mode and level |
| `flow/` | Tcl library (`flow/lib`), per-block setup, floorplan, clock and placement scripts, make rules |
| `scripts/` | floorplan and scan target check on the placed partition |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for signoff |
| `doc/` | specification, interface note, budgets, capacity, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks are shown to fail on |

## Make targets

| Target | Does |
|---|---|
| `make synth-lpm_pipe`, `floorplan-lpm_pipe`, `place-lpm_pipe` | partition stages, each keeping its database |
| `make place-setebos_lpm` | top through placement (needs the partition views) |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs |
