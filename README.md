# Setebos-LPM

Setebos-LPM is a four-pipe IPv4 longest-prefix-match lookup block for a data-center switch,
in ASAP7 at 1.2 GHz. Each pipe has a hardened lookup partition, `lpm_pipe`, that takes a
32-bit destination and a 16-bit handle every core cycle and returns a 12-bit next-hop index
12 cycles later. The top level, `setebos_lpm`, holds the AHB-Lite port on the fabric clock,
a 16-entry update queue, the master route store (two 2048x39 SRAMs), the rebuild engine that
rehashes a group on each change and writes whole table words to all four pipes, an IEEE
1149.1 TAP and March C- BIST for all 34 SRAMs.

![Top level routed, 550 x 170.91 um, with the four routed partitions merged](doc/figures/setebos_lpm_routed.png)

*Top level routed and streamed with the partitions' GDS, at commit 001ae89 (run T5 in
runs/runs.rst).*

## Status

The design is **not signed off**. The partition `lpm_pipe` is: its whole `signoff run`
ends in SIGNOFF PASS (run P4). The top `setebos_lpm` is routed and streamed (the kit's deck found
nothing in the 198 of 990 windows that signoff ran it on), and its whole sign-off run ends in SIGNOFF OPEN (run T5, repeated at commit a8ecb76
with the pending list): 24 checks pass, and IR drop, clock slew, one slew pin, one
shift-mode hold path, the scan outputs' port buffers, and the partition scan inputs that
`equiv` and `rtl` cannot excuse stay open; `signoff/pending` lists each with its figure. RTL freeze is
not declared, because the four-state reset simulation asks for one more RTL change (below).

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition: setup +0.1 ps, hold +5.1 ps at SS and +8.4 ps at FF, 72 of 72 slack items. Top: 82 of 84 slack items; setup met in every mode; hold -20.3 ps at FF in shift on one path (`rst_fabric_n` to a core clock gate) | d42f3dd P4; 001ae89 T5 |
| Flat timing across the hierarchy (own script, `make flat-timing`) | setup +1.8 ps at SS; hold met but for the same shift path (-20.3 ps at FF); broadcast and lookup port paths met at SS and FF | 001ae89 T5 |
| Lookup latency at most 15 cycles | 12 cycles | d42f3dd P4 (bench `workload`) |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | d42f3dd P4 |
| Partition utilization 52% | 53.3% routed, within the partition budgets' 2 points | d42f3dd P4 |
| Channels at most 12 um | 8.75 um between partitions, 8.61 um to the store column, 10.53 um north strip, 10.80 um south band (own check, `make check-final-setebos_lpm`) | 001ae89 T5 |
| Eight scan chains per level within 5% of the mean, lockup latches, chip chains | partition 238 to 239 flops, top segments 507 to 509; chip chains 1,459 to 1,465 flops, each shifted without a mismatch in the gate-level simulation of both final netlists (`make scan-shift`) | d42f3dd P4; 001ae89 T5 |
| Skew 100 ps through the hierarchy (own script, flat) | `clk_core` 122.3 ps at SS, 96.0 ps at FF; partition alone 32 ps | 001ae89 T5; d42f3dd P4 |
| Partition port registers within 20 ps of the top's mean (R12) | -12.4 to +7.4 ps at SS, -5.1 to +12.7 ps at FF (clock-tree stage) | 001ae89 T5 |
| Hold buffers under 10% of cell area, SLVT at most 35% (own check) | partition 9.51% and 8.58%; top 12.69% (fails) and 5.53% | d42f3dd P4; 001ae89 T5 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top) | partition 0.70%; top VDD 5.51%, VSS 5.24% at `u_pipe3` with the partitions' 225 mW (fails) | d42f3dd P4; 001ae89 T5 |
| Power on the workload (SS) | partition 56.25 mW each; top 243.6 mW with the four partitions | d42f3dd P4; 001ae89 T5 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | d42f3dd P4; 001ae89 T5 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 97.2% and 95.4% | d42f3dd P4; 001ae89 T5 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes in signoff's gate-level runs on both levels' synthesized and final netlists, with and without planted faults (bench `march_faults`) | d42f3dd P4; 001ae89 T5 |
| No control output unknown after reset (four-state, Icarus, own check `make reset-x`) | every top output known; the partitions' `wr_done` unknown | 001ae89 T5 |
| Hash fill near 80% | random sets 59% at 16 words, 49 to 50% at 32; structured sets 100% | 0bf1fd8 M1 |

### Open
- Top sign-off misses (run T5, `signoff/pending`): static IR drop of 5.5% with the
  partitions' power, since the top's M7 and M8 straps over the partitions are too thin;
  clock slew at TT up to 167 ps on 43 north-strip registers and flat skew above 100 ps at
  SS, from two leaf nets that span the strip; hold buffers at 12.7% of cell area, most of
  them on scan hops between a tap's gated and ungated registers; one slew pin at 326 ps; one
  shift-mode hold path from `rst_fabric_n`; no buffer between the scan-enable gates and the
  `scan_out` ports; `equiv` and `rtl` on the partition scan inputs, which signoff cannot
  excuse (`tool:` rows; the scan shift simulation stands in).
- The partitions' `wr_done` is unknown in the four-state reset simulation: `token_table` in
  `lpm_pipe` has no reset, and the gate netlist does not see that an empty token masks it.
  A reset on those two flops is the RTL change that stands between this pass and RTL freeze.
- The store clock pins come 53 to 61 ps ahead of the registers at SS and 27 to 35 ps at FF,
  outside the plan's 30 to 50 ps at one corner each; timing passes at both.
- The second seed macro of each pipe is never used (no group above 223 is made), so two
  partition mutants on its write select cannot be caught from the top.
- Bucket fill of random route sets is below the 80% that the requirements expect
  (doc/capacity.rst); only 224 groups with /24 or /32 routes can be live, and scattered free
  words are never joined (doc/design_review.rst, S1 and S2).
- The partition's setup margin is 0.1 ps on its `key_addr` port paths.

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
took 521 s on this machine (commit cc34f27), with the bench beside the flow.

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
| `make cts-lpm_pipe`, `route-lpm_pipe`, `gds-lpm_pipe`, `views-lpm_pipe` | partition back end and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make views-setebos_lpm`, `figure-setebos_lpm` | the top's hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC); its routed picture |
| `make check-final-lpm_pipe`, `check-final-setebos_lpm` | hold-buffer and SLVT shares, utilization, channels, chains and lockups on the routed databases |
| `make flat-timing` | flat timing and skew of the top with the four partitions, every mode at SS and FF |
| `make scan-shift`, `reset-x`, `chain-map` | chip chain map, scan shift through every chip chain, four-state reset simulation (Icarus, gate-level) |
| `make check-final-cases`, `flat-timing-cases`, `gatesim-cases` | those checks on their bad inputs, each expected to fail |
| `make engine-unit` | the rebuild engine's unit bench at two, four and eight lanes |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs |
