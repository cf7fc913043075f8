# Setebos-LPM

Setebos-LPM is a four-pipe IPv4 longest-prefix-match lookup block for a data-center switch,
in ASAP7 at 1.2 GHz. Each pipe has a hardened lookup partition, `lpm_pipe`, that takes a
32-bit destination and a 16-bit handle every core cycle and returns a 12-bit next-hop index
12 cycles later. The top level, `setebos_lpm`, holds the AHB-Lite port on the fabric clock,
a 16-entry update queue, the master route store (two 2048x39 SRAMs), the rebuild engine that
rehashes a group on each change and writes whole table words to all four pipes, an IEEE
1149.1 TAP and March C- BIST for all 34 SRAMs.

![Top level routed, 550 x 170.91 um, with the four routed partitions merged](doc/figures/setebos_lpm_routed.png)

*Top level routed and streamed with the partitions' GDS, M2 to M6 shown (the supply mesh on
M7 to M9 would cover the picture), run T8 at commit ab598d9 with its ECO stage at 82d4542
(runs/runs.rst).*

## Status

The design is **not signed off**. The partition `lpm_pipe` is: its whole `signoff run` ends
in SIGNOFF PASS (run P5). The top `setebos_lpm` is routed, streamed and through its ECO
stage, and its whole sign-off run ends in SIGNOFF OPEN (run T8, sign-off at commit 79f428a): 27 checks
pass and two stay open, which `signoff/pending` lists with their figures: one shift-mode hold path
into a clock gate's enable (-76.2 ps at FF) and static IR drop 0.08 points over the top's
1.6% share. RTL freeze is declared at commit 9400b9b (doc/specification.rst, Derived sizes).

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition: setup +2.6 ps, hold +17.3 ps at SS and +5.2 ps at FF, 72 of 72 slack items. Top: 81 of 84 slack items; setup +14.2 ps at SS and hold met in every mode but one shift-mode path, -76.2 ps at FF (`rst_fabric_n` to the enable of a core clock gate) | cf2377a P5; ab598d9 T8 |
| Flat timing across the hierarchy (own script, `make flat-timing`) | setup -0.6 ps at SS (`key1_handle[7]` into `u_pipe1`), hold -0.8 ps at FF (a broadcast tap into `u_pipe3`), and the shift path above (fails) | ab598d9 T8 |
| Lookup latency at most 15 cycles | 12 cycles | cf2377a P5 (bench `workload`) |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | cf2377a P5 |
| Partition utilization 52% | 53.4% routed, within the partition budgets' 2 points | cf2377a P5 |
| Channels at most 12 um | 8.75 um between partitions, 8.61 um to the store column, 10.53 um north strip, 10.80 um south band (own check, `make check-final-setebos_lpm`) | ab598d9 T8 |
| Eight scan chains per level within 5% of the mean, lockup latches, chip chains | partition 238 to 239 flops, top segments 507 to 509; chip chains 1,459 to 1,465 flops, each shifted without a mismatch in the gate-level simulation of both final netlists (`make scan-shift`) | cf2377a P5; ab598d9 T8 |
| Skew 100 ps through the hierarchy (own script, flat) | `clk_core` 84.5 ps at SS, 63.8 ps at FF | ab598d9 T8 |
| Partition port registers within 20 ps of the top's mean (R12) | -8.2 to +10.7 ps at SS, -6.5 to +11.4 ps at FF (clock-tree stage) | ab598d9 T8 |
| Clock-pin slew within the kit limit at TT | met at both levels (signoff `clocks`) | cf2377a P5; ab598d9 T8 |
| Hold buffers under 10% of cell area, SLVT at most 35% (own check) | partition 10.006% (fails by 0.006 points) and 9.03%; top 5.53% and 6.78% | cf2377a P5; ab598d9 T8 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top) | partition 0.70%; top VDD 1.68%, VSS 1.68% at `u_pipe3` (over the top's share by 0.08 points; the two levels add up to 2.38% of the 2.4%) | cf2377a P5; ab598d9 T8 |
| Power on the workload (SS) | partition 56.28 mW each; top 243.7 mW with the four partitions | cf2377a P5; ab598d9 T8 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | cf2377a P5; ab598d9 T8 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 97.2% and 95.5% | cf2377a P5; ab598d9 T8 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes in signoff's gate-level runs on both levels' synthesized and final netlists, with and without planted faults (bench `march_faults`) | cf2377a P5; ab598d9 T8 |
| No control output unknown after reset (four-state, Icarus, own check `make reset-x`) | every top output and every partition output known after reset | ab598d9 T8 |
| Hash fill near 80% | random sets 59% at 16 words, 49 to 50% at 32; structured sets 100% | 0bf1fd8 M1 |

### Open
- Shift-mode hold from `rst_fabric_n` to the enable of the clock gate `u_core_link.u_read_gate`,
  -76.2 ps at FF (run T8; run T7 met it). The resizer's hold repair does not take
  clock-gating checks, and the path needs about 80 ps, more than the ECO stage's threshold
  swaps give. The clock-tree step now puts a delay chain in front of such enables (committed
  after run T8 and tried only at that step on run T8's database, where the enable got four
  buffers); no routed run has used it yet.
- Top IR drop 1.68% on each rail against the top's 1.6% share, with the partition's 0.70%
  inside the 2.4% sum that the requirements give. M7 to M9 are at their rule limits, so the
  next step is denser bumps or M6 over the channels, not wider straps.
- The partition's hold buffers are 10.006% of its cell area (limit under 10%) since its
  re-implementation; taking any out needs a routing ECO, which the flow does not have.
- Flat timing misses by under 1 ps on a lookup input into `u_pipe1` and a broadcast path into
  `u_pipe3`, on paths that the top's sign-off, which reads the partitions' Liberty views,
  passes.
- The store clock pins come 51 to 60 ps ahead of the registers at SS and 25 to 33 ps at FF,
  outside the plan's 30 to 50 ps at one corner each; timing passes at both.
- The second seed macro of each pipe is never used (no group above 223 is made), so two
  partition mutants on its write select cannot be caught from the top.
- Bucket fill of random route sets is below the 80% that the requirements expect
  (doc/capacity.rst); only 224 groups with /24 or /32 routes can be live, and scattered free
  words are never joined (doc/design_review.rst, S1 and S2).
- signoff's DRC runs the kit's deck on 198 of the top's 990 windows.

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
placed partition. CI calls it through `.ci/run`; from a clean clone with an empty HOME it
took 427 s on this machine (commit a55e332), with the bench beside the flow.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (`tb/run.sh` runs it as signoff does), SRAM models with fault injection, the clock-gate model, and `tb/scan` (scan shift and reset benches for the gate-level netlists) |
| `model/` | reference model, fill measurement and review cases (Python) |
| `constraints/` | one SDC per mode and level |
| `flow/` | Tcl library (`flow/lib`), per-block setup, floorplan, clock and placement scripts, make rules |
| `scripts/` | own checks: floorplan and final-layout targets, flat timing, chip chain map |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for signoff |
| `doc/` | specification, interface note, budgets, capacity, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks are shown to fail on |

## Make targets

| Target | Does |
|---|---|
| `make synth-lpm_pipe`, `floorplan-lpm_pipe`, `place-lpm_pipe` | partition stages, each keeping its database |
| `make cts-lpm_pipe`, `route-lpm_pipe`, `eco-lpm_pipe`, `views-lpm_pipe` | partition back end, its ECO stage and GDS, and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make eco-setebos_lpm`, `views-setebos_lpm`, `figure-setebos_lpm` | the top's ECO stage and GDS, hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) and routed picture |
| `make check-final-lpm_pipe`, `check-final-setebos_lpm` | hold-buffer and SLVT shares, utilization, channels, chains and lockups on the routed databases |
| `make flat-timing` | flat timing and skew of the top with the four partitions, every mode at SS and FF |
| `make scan-shift`, `reset-x`, `chain-map` | chip chain map, scan shift through every chip chain, four-state reset simulation (Icarus, gate-level) |
| `make check-final-cases`, `flat-timing-cases`, `gatesim-cases` | those checks on their bad inputs, each expected to fail |
| `make engine-unit` | the rebuild engine's unit bench at two, four and eight lanes |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs |
