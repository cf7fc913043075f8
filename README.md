# Setebos-LPM

Setebos-LPM is a four-pipe IPv4 longest-prefix-match lookup block for a data-center switch,
in ASAP7 at 1.2 GHz. Each pipe has a hardened lookup partition, `lpm_pipe`, that takes a
32-bit destination and a 16-bit handle every core cycle and returns a 12-bit next-hop index
12 cycles later. The top level, `setebos_lpm`, holds the AHB-Lite port on the fabric clock,
a 16-entry update queue, the master route store (two 2048x39 SRAMs), the rebuild engine that
rehashes a group on each change and writes whole table words to all four pipes, an IEEE
1149.1 TAP and March C- BIST for all 34 SRAMs. Groups of up to four leaves a bank share bucket
words through per-bank slot masks, so all 512 groups of the seed table can be live, and the
engine joins scattered free words by moving groups before it refuses a route.

![Top level routed, 550 x 170.91 um, with the four routed partitions merged](doc/figures/setebos_lpm_routed.png)

*Top level routed and streamed with the partitions' GDS, M2 to M6 shown (the supply mesh on
M7 to M9 would cover the picture), release run R3 at commit 60dabba (runs/runs.rst).*

## Status

**Release 1.0 was declared at commit 60dabba** on release run R3 (runs/release_1.rst): one
uninterrupted `make signoff` in a fresh clone with an empty build folder, then `make release`.
In R3 both levels ended in SIGNOFF PASS, the partition `lpm_pipe` with 27 checks and the top
`setebos_lpm` with 28, the release bars passed on both (28 and 29 checks), and every own check
passed on R3's final databases.

**The top is not signed off by signoff's `rtl` check.** Three clean runs built the same top
database, byte for byte (SHA-256 924092ca...). In C1 and in R5, the latest, `rtl` failed
inside the whole sign-off with the same 323 unproved points (lane 1's merged engine registers
left without a partner), each time after the check had switched, under load, to a second,
optimised reading of the RTL. In R4 it passed inside the whole sign-off, and it passed in
every run alone, on a loaded core and at patience 0.05 to 16, with the same two undecided
points of lane 1's offset. So the command gives two verdicts on one database. The item
stands in `signoff/pending` as a fault of the command, and our own check `make lane-lockstep`
stands in for it: the top bench drives the RTL and the final netlist together, and lane 1's
offset and every top output are equal in each of 11.66 million core cycles over the twelve
bench runs (release record, "The rtl check in a whole run", "R5").

R5 is one clean, uninterrupted `make signoff` of commit 8dc5a6f (runs/release_1.rst, "R5"):
the partition gave SIGNOFF PASS (28 checks, lock judged) and passed its release bars (29
checks); the top ended in `SIGNOFF OPEN setebos_lpm (not signed off): 28 passed; open: rtl`, every other
check passing with R4's figures. Of its own checks, the final layout of both levels, flat
timing (+4.9 ps setup, +5.3 ps hold, skew 88.7 and 51.0 ps), macro lead, port clocks and the
exception proofs (35 and 44), scan shift through every chip chain and the four-state reset
passed with R3's figures. The lane lockstep was stopped by the end of that session; run
again alone on R5's build, it gave LANE LOCKSTEP PASS over 11,657,955 core cycles in the
twelve runs, the counts it gave on R4's netlist. The top's release bars on R5 ended in
`SIGNOFF FAIL setebos_lpm (not signed off): 29 passed; failed: rtl`, `rtl` failing a third
time inside a whole run with the same 323 points; the release bars admit no pending item, so
they cannot pass while the tool row stands. Every figure below was equal in R4 and R5.

One requirement is not met: the bucket fill under live updates stays below 80% (measured again
at 60dabba in R3's clone; `signoff/pending`). What else is open is listed below.

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition: 72 of 72 slack items, setup +3.9 ps, hold +9.4 ps at FF. Top: 84 of 84 slack items, setup +8.3 ps at SS, hold +4.2 ps at FF (`key0_addr[17]` into `u_pipe0`) | 60dabba R3 |
| Flat timing across the hierarchy (own script, `make flat-timing`) | setup +4.9 ps at SS, hold +5.3 ps at FF, in func, capture and bist; shift met | 60dabba R3 |
| Lookup latency at most 15 cycles | 12 cycles (bench `workload` in sign-off) | 60dabba R3 |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | 60dabba R3 |
| Partition utilization 52% | 53.65% routed, within the partition budgets' 2 points | 60dabba R3 |
| Outline (specification's goals) | partition 15,105 um2 (at most 15,400), top 94,000 um2 (at most 95,000) | 60dabba R3 |
| Channels at most 12 um | 6.59 um between partitions, 8.61 um to the store column, 10.53 um north strip, 10.80 um south band (own check, `make check-final-setebos_lpm`) | 60dabba R3 |
| Eight scan chains per level within 5% of the mean, lockup latches, chip chains | partition 241 to 242 flops, top segments 782 to 784; chip chains 1,746 to 1,752 flops with six lockup latches each, each shifted without a mismatch in the gate-level simulation of both final netlists (`make scan-shift`) | 60dabba R3 |
| Skew 100 ps through the hierarchy (own script, flat) | `clk_core` 88.7 ps at SS, 51.0 ps at FF | 60dabba R3 |
| Partition port registers within 20 ps of the top's mean (R12) | -5.9 to +0.6 ps at SS, -4.1 to -0.3 ps at FF, on the final extracted design (own check `make port-clock`) | 60dabba R3 |
| Macro clock pins 30 to 50 ps ahead of the register sinks (plan) | partition fakerams 37.9 to 47.6 ps at SS and 33.4 to 43.7 ps at FF; store macros 40.3 and 40.0 ps at SS, 39.8 and 40.7 ps at FF (own check `make macro-lead`) | 60dabba R3 |
| Clock-pin slew within the kit limit at TT | met at both levels (signoff `clocks`; top 57.8 ps at `u_tap.instruction[0]`) | 60dabba R3 |
| Hold buffers under 10% of cell area, SLVT at most 35% (own check, counting every cell that a flow stage adds for hold: the resizer's hold buffers, the top's clock-gate enable delays, the hold buffers of the top's ECO and of ECO 1, and any delay cell) | partition 9.68% and 7.01%; top 3.87% and 5.83% | 60dabba R3 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top) | partition 0.68%; top VDD 1.46%, VSS 1.37% at `u_pipe3` | 60dabba R3 |
| Power on the workload (SS) | partition 56.42 mW each; top 248.2 mW with the four partitions | 60dabba R3 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 27 of 30 and 20 of 20; every survivor is equivalent at the top's ports (runs/pipe_signoff_7.rst, top_route_9.rst) | 60dabba R3 |
| Coverage 90% of lines and branches | partition 100% and 100%; top 97.4% and 96.1% | 60dabba R3 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | passes in signoff's gate-level runs on both levels' synthesized and final netlists, with and without planted faults | 60dabba R3 |
| The top's final netlist behaves as the RTL where signoff's `rtl` check is unstable (own check `make lane-lockstep`) | lane 1's offset and every top output equal in 11,657,955 core cycles over the twelve bench runs, each offset bit rising and falling 9,073 to 103,266 times | 8950078 on R4's final netlist; 8dc5a6f R5 |
| No control output unknown after reset (four-state, Icarus, own check `make reset-x`) | every top output and every partition output known after reset (RESET X PASS on R3's final netlists) | 60dabba R3 |
| Exceptions inside one clock proved (own check `make exception-proofs`) | the partition's `scan_out` false path and the shift hold cuts: 35 checks on the partition's and 44 on the top's final netlist pass | 60dabba R3 |
| 512 groups live | 512 one-route /24 and /32 groups accepted and looked up on all four pipes, the 513th `NO_GROUP` (bench `groups` in sign-off) | 60dabba R3 |
| Bucket fill near 80% | **not met**: under live updates 43 to 66% of the leaf slots for random mixed tables over 32 to 512 blocks, best of five measured rules 73% (capacity note; `model/churn.py` in R3's clone) | 60dabba R3 |

### Open

- signoff's `rtl` check gave FAIL in three whole runs (C1, R5's sign-off and release bars) and PASS in every other run of
  the same top database; the cause is not found (`signoff/pending`, a fault of the command,
  with `make lane-lockstep` standing in). The top's release bars on R5 failed on `rtl` alone
  (29 passed).
- ECO 1 (the `OCCUPANCY` register, release 1.1) is under way: its plan and review are in the
  specification ("ECO 1: table occupancy") and the design review (E1 to E7), and its RTL,
  model and bench patches are in `eco/eco1/` (`make eco1-source`). The ECO stage runs on
  release 1.0's routed top (`make eco1-gds`): `scripts/eco_patch.py` computes the patch
  (538 cells, 147 removed, every equality proved), and the stage adds it with no start cell
  moved, stitches the chains, clocks the new flops on three cloned leaves, routes and repairs
  hold (runs/eco1_1.rst). On trial E1b's database, signoff's equiv, frozen, placement,
  structure, crossings, slack (84 of 84; setup +2.8 ps at SS, hold +4.6 ps at FF) and
  routing pass when run alone. Open: the stage's clock check fails, since routing the three
  parent clock nets again moves start registers' clocks by up to 5.7 ps at SS (limit 2 ps)
  and the new groups sit 4.6 to 7.0 ps late against their model leaves (limit 3 ps); a whole
  sign-off of the ECO, its own checks and release 1.1 have not been run.
- The bucket fill under live updates stays at 43 to 66% for random mixed tables
  (`signoff/pending`, doc/capacity.rst): hash fill of large random groups, ranges sized for the
  larger bank and doubled, and the 32-word copy reserve. A join tries one window only (design
  review, C6).
- The macro clock chains are still set in the ECO stages; the tree steps build them from whole
  BUFx4 steps on placement estimates. Trimming them at the tree step was tried on the
  partition: a master swap there clears every placement estimate, so each trial needs a full
  estimate of about 1.2 s, and a flavour-only trial gave leads we could not reconcile with the
  tree step's own figures. It was left out.
- The top's clock tree reaches its registers about 475 ps after the clock port at SS. A
  shallower tree would widen the lookup inputs' window by the derate on the difference.
- The top's ECO routing session's retry on DRT-1231 has still not run; the partition's ECO
  routing has no such retry.
- The top's lookup inputs keep a short window at FF (hold +4.2 ps in sign-off, +5.3 ps flat),
  because of the clock tree's depth (about 475 ps at SS).
- signoff's DRC runs the kit's deck on a sample of windows (36 of the partition's 165, 198 of the top's 990).

## Hand-off views

`make views` builds both levels' views (`make views-lpm_pipe`, `make views-setebos_lpm` for
one level). Each Liberty view is written in a session with only its own corner loaded, from
the functional constraints with the test pins free. The timing model leaves the SDC's derates
out, so the view session adds each input's own 5% derate to its setup and hold values (12.9
to 25.3 ps at SS on the partition, run T20, runs/top_route_10.rst).

| View | `lpm_pipe` | `setebos_lpm` |
|---|---|---|
| GDS | `build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds` | `build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.gds` (partitions merged) |
| LEF abstract | `build/lpm_pipe/views/lpm_pipe.lef` (obstructions M1 to M6, supplies on M6) | `build/setebos_lpm/views/setebos_lpm.lef` (obstructions M1 to M7, supplies on M8 and M9) |
| Liberty, SS and FF | `build/lpm_pipe/views/lpm_pipe_SS.lib`, `lpm_pipe_FF.lib` (and `lpm_pipe_TT.lib` for the top's power run) | `build/setebos_lpm/views/setebos_lpm_SS.lib`, `setebos_lpm_FF.lib` |
| Final netlist | `build/lpm_pipe/views/lpm_pipe.v` | `build/setebos_lpm/views/setebos_lpm.v` |
| SPEF | `build/lpm_pipe/views/lpm_pipe.spef` | `build/setebos_lpm/views/setebos_lpm.spef` |
| SDC per mode | `build/lpm_pipe/views/lpm_pipe_{func,shift,capture,bist}.sdc` | `build/setebos_lpm/views/setebos_lpm_{func,shift,capture,bist}.sdc` |

The SDCs are the sign-off constraints of `constraints/`; the settings that only the flow reads
are in `flow/LEVEL/flow.sdc`. The chip chain map is `doc/chain_map.rst`, generated by
`make chain-map` from the final netlists, and the TAP instructions are tabled in the
interface note. doc/integration.rst holds the notes for chip integration.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 (standard library only).

## Test command

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage`
at the top and `--only lock,design` for the partition, `--only design,bench` of ECO 1 on its
patched copy (`signoff/setebos_lpm_eco1.toml` after `make eco1-source`), the partition's flow through global placement
with its constraint, macro, supply and floorplan checks (`make ci-flow`), and `signoff run
--early` on the placed partition and on the top's netlist, synthesized against a view of the
placed partition. CI calls it through `.ci/run`; from a clean clone with an empty HOME it
took 21 minutes on this machine at commit 00fdf94, and 47 minutes at commit bd82359, where
ECO 1's bench ran after the top's and the machine was shared with a second whole sign-off of the top and R4's own checks.
ECO 1's bench now runs beside the top's.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (`tb/run.sh` runs it as signoff does), SRAM models with fault injection, the clock-gate model, and `tb/scan` (scan shift and reset benches for the gate-level netlists) |
| `model/` | reference model, fill measurement and review cases (Python) |
| `constraints/` | one SDC per mode and level |
| `flow/` | Tcl library (`flow/lib`), per-block setup, floorplan, clock and placement scripts, make rules |
| `scripts/` | own checks: floorplan and final-layout targets, flat timing, macro clock lead, partition port clocks, timing-exception proofs, chip chain map |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for signoff |
| `doc/` | specification, interface note, integration notes, budgets, capacity, design review, chip chain map |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks are shown to fail on |

## Make targets

| Target | Does |
|---|---|
| `make views` | hand-off views of both levels (see above); each level's flow runs at its pinned thread count, `lpm_pipe_CORES=4` and `setebos_lpm_CORES=8` |
| `make signoff`, `make release` | release 1.1 from an empty build folder: the partition, release 1.0's top, ECO 1 on it; sign-off of `lpm_pipe` and `setebos_lpm-eco1`, `make base-identity` and every own check on the ECO; then the release bars of both (not yet run to the end; see Open) |
| `make signoff-base`, `make release-1.0` | release 1.0's run: the partition and the base top, both signed off, the own checks, and their release bars |
| `make base-identity` | the rebuilt base against release 1.0's hashes (`runs/release_1_0.hashes`: the top's final database byte for byte, the partition's DEF and views, both GDS streams without their dates; `base-identity-cases` must fail on a moved coordinate, a cut stream and an empty list) |
| `make eco1-source`, `eco1-synth`, `eco1-patch`, `eco1-edit`, `eco1-final`, `eco1-gds`, `eco1-views` | ECO 1: the patched copy, its synthesis, the functional patch, the edit and its route with the start's clock wires held, hold picks and buffers with the route repair, final report, GDS and views (`flow/eco1.mk`) |
| `make eco1-clock-check`, `eco1-own-checks`, `eco1-frozen-list`, `eco1-patch-cases` | the ECO stage's clock check, the release's own checks on the ECO's database, the `[frozen]` except list against the removed cells, the patch script's cases |
| `make synth-lpm_pipe`, `floorplan-lpm_pipe`, `place-lpm_pipe` | partition stages, each keeping its database |
| `make cts-lpm_pipe`, `route-lpm_pipe`, `eco-lpm_pipe`, `views-lpm_pipe` | partition back end, its ECO stage (threshold swaps, the fakerams' clock chains set for their lead at both corners, then hold-buffer recovery on register-to-register paths, an incremental route and a last flavour trim of the clock chains; `PIPE_HOLD_RECOVERY=0` leaves the recovery out) and GDS, and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make eco-setebos_lpm`, `views-setebos_lpm`, `figure-setebos_lpm` | the top's ECO stage (threshold swaps for hold, setup and slew, the store clock chains set for their lead at both corners, then buffers in front of partition inputs short of hold and beside clock pins over the slew limit, repeaters on long nets over it, an incremental route and a last flavour trim of the store clock chains) and GDS, hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) and routed picture |
| `make check-final-lpm_pipe`, `check-final-setebos_lpm` | hold-buffer share (every cell added for hold, by the names its stage gives it) and SLVT share, utilization, channels, chains and lockups on the routed databases |
| `make flat-timing` | flat timing and skew of the top with the four partitions, every mode at SS and FF |
| `make macro-lead` | each macro clock pin's lead over its level's register mean, from the functional flat runs at SS and FF |
| `make port-clock` | each partition's lookup port registers against the top's register mean (20 ps), from the same runs |
| `make exception-proofs` | proofs on both final netlists of the timing exceptions inside one clock (the partition's `scan_out` setup false path, the shift hold cuts) |
| `make scan-shift`, `reset-x`, `chain-map` | chip chain map, scan shift through every chip chain, four-state reset simulation (Icarus, gate-level) |
| `make lane-lockstep` | the top bench on the RTL and the top's final netlist together, lane 1's and lane 0's offset registers and every top output compared each core cycle (Verilator; `lane-lockstep-cases` must fail on a netlist with one hash gate swapped) |
| `make check-final-cases`, `flat-timing-cases`, `macro-lead-cases`, `port-clock-cases`, `exception-proofs-cases`, `gatesim-cases` | those checks on their bad inputs, each expected to fail |
| `make engine-unit` | the rebuild engine's unit bench at two, four and eight lanes |
| `make ci-flow` | partition through placement with its checks |
| `make check-cases` | the checks on their bad inputs, each expected to fail |
| `make model`, `make bench` | model self-test; local bench runs (`python3 model/churn.py` gives the fill under live updates) |
