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

The design is **not signed off**. RTL, testbench, reference model, constraints for four
modes at both levels, and the flow exist. The partition is routed, closed by a scripted ECO
stage and has its hand-off views; its full `signoff run` passes 25 checks and is open on
mutants alone (run P3). The top has passed its clock tree and global route; its detailed route and full sign-off
run are not done.
What is open is listed below the table.

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition (signoff, extracted): setup +0.1 ps, hold +5.1 ps at SS and +8.4 ps at FF, 72 of 72 slack items; top at clock tree: setup +24.9 ps at SS, hold +7.4 ps at FF, global route without overflow (flow, placement parasitics) | 8fc2070 P3; 8fc2070 T3 |
| Placed timing within 42 ps of the period (this milestone) | partition -7.3 ps, top -9.6 ps (both at placement, SS) | fad3112 P1; 7839088 T2 |
| Lookup latency at most 15 cycles | 12 cycles | 892e2b7 B1 (bench `workload`) |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | 892e2b7 B1 |
| Partition utilization 52% | 52.0% placed, 53.3% routed | fad3112 P1; eceb710 P2 |
| Eight scan chains per level within 5% of the mean | partition 238 to 239 flops; top 8 segments of 507 to 508 flops | fad3112 P1; 7839088 T2 |
| Cells: partition 22,000 planned, top 17,000 planned | partition 7,937 synthesized; top 20,824 at `SEED_LANES` = 2 (specification, "Derived sizes") | fad3112; 72b83f8 T1 |
| Skew 100 ps through the hierarchy | partition 32 ps (signoff); top registers spread 54 ps at SS, 61 at FF; flat figure not measured | eceb710 P2; 7839088 T2 |
| Partition port registers within 20 ps of the top's mean (R12) | -3.6 to +14.7 ps at SS, -5.8 to -18.3 ps at FF | 7839088 T2 |
| Hold buffers under 10% of cell area, SLVT at most 35% | partition 9.5% and 8.6%; top not measured | eceb710 P2 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top) | partition within 0.8% (0.70% in run P2; 56.25 mW at SS); top not run | 8fc2070 P3 |
| Mutants: 85% of 30, 70% of 20 in control logic | top 26 of 30 and 17 of 20 (pass); partition 21 of 30 (open), control passes | 892e2b7 B1; 8fc2070 P3 |
| Hash fill near 80% | random sets 59% at 16 words, 49 to 50% at 32 (99% of sets); structured sets 100% | 0bf1fd8 M1 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes on RTL (bench `bist`) and in the partition's gate-level runs on its synthesized and final netlists; the top's netlists not run | 892e2b7 B1; 8fc2070 P3 |

### Open
- The top: routing, GDS and its full `signoff run` (with the `levels` check, which needs the
  partition's run to pass, so it stays open while the partition's mutants do).
- The partition's mutant score, 21 of 30 (signoff/pending gives the survivors).
- Flat timing across the hierarchy, skew measured flat, top IR drop with the alternating
  bumps, hold-buffer and SLVT shares at the top, the scan shift simulation through every
  chip chain, and the four-state reset simulation in Icarus (which cannot yet elaborate the
  seed lane's packed counter array): none of the project's own scripts for these exist yet.
- Bucket fill of random route sets is below the 80% that the requirements expect
  (doc/capacity.rst); only 224 groups with /24 or /32 routes can be live, and scattered free
  words are never joined (doc/design_review.rst, S1 and S2).
- Seven mutants survive at the top (runs/bench_mutants_1.rst lists them).
- The partition's setup margin is 0.1 ps on its `key_addr` port paths.
- RTL freeze is not declared.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 (standard library only).

## Test command

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants` at the
top and `--only lock,design` for the partition, the partition's flow through global placement
with its constraint, macro, supply and floorplan checks (`make ci-flow`), and `signoff run
--early` on the placed partition and on the top's netlist, synthesized against a view of the
placed partition. CI calls it through `.ci/run`; from a clean checkout it took 529 s on this machine (commit 892e2b7), with the
bench beside the flow.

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
| `make cts-lpm_pipe`, `route-lpm_pipe`, `gds-lpm_pipe`, `views-lpm_pipe` | partition back end and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make engine-unit` | the rebuild engine's unit bench at two, four and eight lanes |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs |
