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
M7 to M9 would cover the picture), run T18: the top from synthesis at commit 1b5669c on run
P8's partition views, with the ECO routing session of commit 7ef5e76 (runs/runs.rst).*

## Status

Both levels are signed off by the machine's `signoff` command, and every target in the
table below is met except the hash fill of random route sets (Open). The partition
`lpm_pipe`'s whole `signoff run` ends in SIGNOFF PASS (run P8: the partition's routed
database, whose flow is unchanged since run P5, through the ECO stage of commit 1b5669c, which
sets the fakerams' clock chains and takes 60 hold buffers off register-to-register paths; 28
checks pass), and so does the top `setebos_lpm`'s (run T18: the top from synthesis at commit
1b5669c on run P8's views, with the ECO routing session of commit 7ef5e76; 29 checks pass).
Both were made by the committed flow at the runs' thread counts (`NUM_CORES=4` for the
partition, 8 for the top; the flow repeats exactly only at a fixed count). Run T18's ECO
sessions after the swap stage were started by hand with the rule's commands; the rule itself,
run by make at commit 7c0dfe3 on run T18's routed database in a second checkout, gave a
byte-identical database (runs/top_route_8.rst). No clean build from synthesis of that commit
has been run. The previous pair,
runs P7 and T17, also signed off. RTL freeze is declared at commit 9400b9b
(doc/specification.rst, Derived sizes). `signoff/pending` is empty.

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition: setup +2.6 ps, hold +17.0 ps at SS and +5.1 ps at FF, 72 of 72 slack items. Top: 84 of 84 slack items; setup +22.0 ps at SS (`key0_handle[5]` into `u_pipe0`), hold +9.9 ps at SS and +3.6 ps at FF (`u_broadcast.send_data[8]` to pipe 0's tap) | 1b5669c P8; 7ef5e76 T18 |
| Flat timing across the hierarchy (own script, `make flat-timing`) | met in every mode at both corners: setup +6.3 ps at SS (`u_cmd_fifo` to `u_engine.cmd_prefix`, fabric to core), hold +1.7 ps at FF (`key1_handle[14]` into `u_pipe1`); run T12 missed setup by 1.2 ps on three lookup inputs | 7ef5e76 T18 |
| Lookup latency at most 15 cycles | 12 cycles | 1b5669c P8 (bench `workload`) |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | 1b5669c P8; 7ef5e76 T18 |
| Partition utilization 52% | 53.4% routed, within the partition budgets' 2 points | 1b5669c P8 |
| Channels at most 12 um | 6.59 um between partitions, 8.61 um to the store column, 10.53 um north strip, 10.80 um south band (own check, `make check-final-setebos_lpm`) | 7ef5e76 T18 |
| Eight scan chains per level within 5% of the mean, lockup latches, chip chains | partition 238 to 239 flops, top segments 507 to 509; chip chains 1,459 to 1,465 flops, each shifted without a mismatch in the gate-level simulation of both final netlists (`make scan-shift`) | 1b5669c P8; 7ef5e76 T18 |
| Skew 100 ps through the hierarchy (own script, flat) | `clk_core` 60.1 ps at SS, 48.1 ps at FF | 7ef5e76 T18 |
| Partition port registers within 20 ps of the top's mean (R12) | -11.2 to +2.4 ps at SS, -3.9 to +0.5 ps at FF (clock-tree stage) | 1b5669c T18 |
| Macro clock pins 30 to 50 ps ahead of the register sinks (plan) | partition fakerams 38.8 to 47.1 ps at SS and 32.2 to 40.6 ps at FF; store macros 41.5 and 40.2 ps at SS, 37.3 and 39.5 ps at FF (own check `make macro-lead`, from flat timing's clock arrivals); runs P7 and T17 had 21.1 to 52.5 ps | 7ef5e76 T18 |
| Clock-pin slew within the kit limit at TT | met at both levels (signoff `clocks`; top 48.6 ps; run T15 missed it by 6.45 ps on one pin, mended by a clock buffer in run T17) | 1b5669c P8; 7ef5e76 T18 |
| Hold buffers under 10% of cell area, SLVT at most 35% (own check) | partition 9.74% (run P5: 10.006%) and 9.15%; top 5.60% and 6.45% | 1b5669c P8; 7ef5e76 T18 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top) | partition 0.71%; top VDD 1.46%, VSS 1.37% at `u_pipe3` (the two levels add up to 2.17% of the 2.4%) | 1b5669c P8; 7ef5e76 T18 |
| Power on the workload (SS) | partition 56.28 mW each; top 243.7 mW with the four partitions | 1b5669c P8; 7ef5e76 T18 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | 1b5669c P8; 7ef5e76 T18 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 97.2% and 95.5% | 1b5669c P8; 7ef5e76 T18 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes in signoff's gate-level runs on both levels' synthesized and final netlists, with and without planted faults (bench `march_faults`) | 1b5669c P8; 7ef5e76 T18 |
| No control output unknown after reset (four-state, Icarus, own check `make reset-x`) | every top output and every partition output known after reset | 7ef5e76 T18 |
| Hash fill near 80% | random sets 59% at 16 words, 49 to 50% at 32; structured sets 100% | 0bf1fd8 M1 |

### Open
- Hold on the lookup inputs stays thin: +1.7 ps at FF in flat timing (`key1_handle[14]` into
  `u_pipe1`). The top's ECO stage buffers a lookup pin only while the pin keeps 40 ps of
  setup at SS in the views, since flat timing reads setup into a partition up to 23 ps worse
  than the views (and hold about 7 ps worse); in run T18 it buffered none.
- The macro clock chains are set in the ECO stages, on the routed and extracted databases;
  the tree steps still aim at 40 ps on placement estimates with whole BUFx4 steps (run T18's
  stores came 20.0 and 28.8 ps ahead at FF after the tree, and 9.9 and 13.8 ps once routed).
  The partition's `g_seed[1]` keeps the least room, 2.2 ps at FF.
- The top's ECO routing session retries by itself when the router stops with DRT-1231 on a pin
  of an untouched net, reading the pin from its own log. That path has not run: run T18's stop
  is avoided by listing its net in `flow/setebos_lpm/eco_route_nets.txt`. The partition's ECO
  routing has no such retry.
- The port budgets count from the clock pin of the register nearest the mean clock arrival,
  chosen when the SDC is read with the wires the session holds at that moment
  (runs/top_route_7.rst). The flow's stages read the SDC before any wire estimate, and
  global route's estimates put the core registers' mean arrival 29 ps (FF) to 53 ps (SS)
  later than extraction does (runs/top_route_6.rst), so port paths move between the flow and
  sign-off. The top's ECO stage now reads the SDC after its extraction, as sign-off does.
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
took 444 s on this machine (commit 7c0dfe3), with the bench beside the flow.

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
| `make cts-lpm_pipe`, `route-lpm_pipe`, `eco-lpm_pipe`, `views-lpm_pipe` | partition back end, its ECO stage (threshold swaps, the fakerams' clock chains set for their lead at both corners, then hold-buffer recovery on register-to-register paths, an incremental route and a last flavour trim of the clock chains; `PIPE_HOLD_RECOVERY=0` leaves the recovery out) and GDS, and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make eco-setebos_lpm`, `views-setebos_lpm`, `figure-setebos_lpm` | the top's ECO stage (threshold swaps for hold, setup and slew, the store clock chains set for their lead at both corners, then buffers in front of partition inputs short of hold and beside clock pins over the slew limit, repeaters on long nets over it, an incremental route and a last flavour trim of the store clock chains) and GDS, hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) and routed picture |
| `make check-final-lpm_pipe`, `check-final-setebos_lpm` | hold-buffer and SLVT shares, utilization, channels, chains and lockups on the routed databases |
| `make flat-timing` | flat timing and skew of the top with the four partitions, every mode at SS and FF |
| `make macro-lead` | each macro clock pin's lead over its level's register mean, from the functional flat runs at SS and FF |
| `make scan-shift`, `reset-x`, `chain-map` | chip chain map, scan shift through every chip chain, four-state reset simulation (Icarus, gate-level) |
| `make check-final-cases`, `flat-timing-cases`, `macro-lead-cases`, `gatesim-cases` | those checks on their bad inputs, each expected to fail |
| `make engine-unit` | the rebuild engine's unit bench at two, four and eight lanes |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs |
