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
M7 to M9 would cover the picture), release 1.1 run R6 at commit 3554577 (runs/runs.rst).*

## Status

**Release 1.1** (`ID` 0x4C50_4D02) holds the `OCCUPANCY` register, the repairs at the AHB
port across core and fabric resets, at the TAP's update edges and at `BIST_STATUS` across a
core reset, and a reset on every held register of the rebuild engine. Release 1.0 (commit
60dabba, run R3) is the last hand-off whose top is signed off.

**Release 1.1 is signed off at both levels.** Run R8, one whole `make signoff` from an empty
build folder at commit 7496763 (runs/release_1_1.rst), gave SIGNOFF PASS for `lpm_pipe` (28
checks; DEF and views byte-identical to release 1.0's) and for `setebos_lpm` (29 checks,
`rtl` among them), and every own check passed on its final netlists (final layout, flat
timing, port clock, macro lead, exception proofs, chain map, scan shift, reset-x, lane
lockstep). The top's figures of that run: setup +5.3 ps and hold +3.6 ps at SS (84 of 84
slack items), 248.42 mW with the four partitions counted (238.49 mW in macros; the
`macro_power_mw` goal passes), drop 1.461% on VDD and 1.371% on VSS at `u_pipe3` (share
1.6%). Rows of the table below that name R6 or R7 were not measured again in R8 in the form
given; R8's own figures are in the release record. The bucket fill under live updates stays
below 80% (`signoff/pending`). What else is open is listed below.

| Target (requirements) | Measured | Commit, run (runs/runs.rst) |
|---|---|---|
| Core clock 1.2 GHz (833 ps) in every mode at SS and FF, 5% OCV, 25 ps uncertainty | partition: 72 of 72 slack items, setup +3.9 ps at SS (`bist_start` into a write-buffer clock gate), hold +9.4 ps at FF (R7). Top (R6): 84 of 84 slack items, setup +7.9 ps at SS, hold +7.6 ps at FF in func, capture and bist (`key0_addr[17]` into `u_pipe0`) and +4.9 ps in shift (`scan_enable`); in R7 the top's ECO stage left hold at SS -0.4 ps in its own timing and failed | f51191d R7, 59561cf R6 |
| Flat timing across the hierarchy (own script, `make flat-timing`) | setup +7.9 ps at SS, hold +8.0 ps at FF in func, capture and bist; shift met (hold +4.9 ps at FF) | 59561cf R6 |
| Lookup latency at most 15 cycles | 12 cycles (bench `workload` in sign-off) | f51191d R7 |
| Lookups per 1,000 cycles at least 3,968 (127 of 128 slots) | 3,968.8 | f51191d R7 |
| Partition utilization 52% | 53.65% routed, within the partition budgets' 2 points | 59561cf R6 |
| Outline (specification's goals) | partition 15,105 um2 (at most 15,400), top 94,000 um2 (at most 95,000) | f51191d R7 |
| Channels at most 12 um | 6.59 um between partitions, 8.61 um to the store column, 10.53 um north strip, 10.80 um south band (own check, `make check-final-setebos_lpm`) | 59561cf R6 |
| Eight scan chains per level within 5% of the mean, lockup latches, chip chains | partition 241 to 242 flops, top segments 792 to 794; chip chains 1,756 to 1,762 flops with six lockup latches each, each shifted without a mismatch in the gate-level simulation of both final netlists (`make scan-shift`) | 59561cf R6 |
| Skew 100 ps through the hierarchy (own script, flat) | `clk_core` 98.7 ps at SS, 59.5 ps at FF | 59561cf R6 |
| Partition port registers within 20 ps of the top's mean (R12) | -6.3 to +0.8 ps at SS, -7.6 to -1.1 ps at FF, on the final extracted design (own check `make port-clock`) | 59561cf R6 |
| Macro clock pins 30 to 50 ps ahead of the register sinks (plan) | partition fakerams 37.9 to 47.4 ps at SS and 33.4 to 43.7 ps at FF; store macros 40.6 and 41.1 ps at SS, 40.3 and 39.1 ps at FF (own check `make macro-lead`) | 59561cf R6 |
| Clock-pin slew within the kit limit at TT | met at both levels (signoff `clocks`) | 59561cf R6 |
| Hold buffers under 10% of cell area, SLVT at most 35% (own check, counting every cell that a flow stage adds for hold: the resizer's hold buffers, the top's clock-gate enable delays and port delays, the hold buffers of the top's ECO stage, and any delay cell) | partition 9.68% and 7.01%; top 3.25% and 5.43% | 59561cf R6 |
| `scan_enable` and the other scan and TAP pins within 40% of their period | `scan_enable` timed in shift at SS and FF at both levels, through the top's tree and the partitions: at the top 6,375 setup endpoints, worst +4.89 ns at SS and +5.13 ns at FF (`u_pipe3/scan_enable`), hold +31.1 ps at SS and +4.9 ps at FF; in the partition 1,932 endpoints, setup +5.54 ns at SS, hold +11.6 ps at FF; not timed at speed (dead cycles around capture, integration notes) | 59561cf R6 |
| Static IR drop 3% at 1.25 x workload power (0.8% partition, 1.6% top, at the workload power) | partition 0.680% on VDD and 0.668% on VSS (R7); top 1.461% on VDD and 1.371% on VSS, worst at `u_pipe3`, in signoff `ir` alone on the top's ECO database rebuilt by hand from R7 (not a whole run); together 2.14% at the workload power, 2.68% at 1.25 times it | f51191d R7, a7a3d18 (R7 database) |
| Power on the workload (SS) | partition 56.44 mW, of which 50.92 mW is its eight SRAMs (R7); block 248.42 mW with the four partitions counted, 238.49 mW of it in macros, in signoff `power` alone on the same rebuilt top database (the `macro_power_mw` goal, at least 102 mW, passes) | f51191d R7, a7a3d18 (R7 database) |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20 (R7); top 27 of 30 and 20 of 20 on the RTL of a7a3d18 (signoff `bench,mutants,coverage`; the three survivors are equivalent at the top's ports, see Open) | f51191d R7, a7a3d18 |
| Coverage 90% of lines and branches | partition 100% of lines and branches (R7); top 98.5% of lines and 97.8% of branches on the RTL of a7a3d18 | f51191d R7, a7a3d18 |
| March C- BIST on 34 SRAMs through the TAP, on the final netlists | partition: signoff's gate-level runs pass 20 of 20 (R7); top: 24 of 24 on R6's synthesized and final netlists, with planted faults in `march_faults` | f51191d R7, 59561cf R6 |
| The top's final netlist behaves as the RTL where signoff's `rtl` check is unstable (own check `make lane-lockstep`) | lane 1's offset and every top output equal in 12,925,808 core cycles over the twelve bench runs, each offset bit of lane 1 rising and falling 9,074 to 127,533 times | 59561cf R6 |
| No control output unknown after reset (four-state, Icarus, own check `make reset-x`) | met on R7's partition final netlist with the top's routed netlist, and on both levels' synthesized netlists at f51191d; not yet run on a final top netlist of release 1.1 | f51191d R7 |
| Exceptions inside one clock proved (own check `make exception-proofs`) | the partition's `scan_out` false path and the shift hold cuts: 35 checks on the partition's and 44 on the top's final netlist pass | 59561cf R6 |
| 512 groups live | 512 one-route /24 and /32 groups accepted and looked up on all four pipes, the 513th `NO_GROUP` (bench `groups` in sign-off) | 59561cf R6 |
| Bucket fill near 80% | **not met**: under live updates 43 to 66% of the leaf slots for random mixed tables over 32 to 512 blocks, best of five measured rules 73% (capacity note; `model/churn.py` in R3's clone) | 60dabba R3 |

### Open

- The README's table of targets still gives several rows from runs R6 and R7; run R8
  (runs/release_1_1.rst) measured them again and its record gives its figures. The routed
  picture is still R6's.
- signoff's `rtl` check on the top passed in R8; it failed in both of R6's whole sign-offs
  with the same command and the cause was not found, so `make lane-lockstep` stays among the
  own checks.
- Hold at SS: the top's ECO stage swaps cells only slower for hold at FF, and buffers register
  pins only where they are short at SS or FF after the swaps. No earlier stage of the top's
  flow repairs hold at SS.
- The scan stitch (`flow/setebos_lpm/scan_stitch.tcl`) still hangs the eight scan-out gates on
  the `scan_enable` port's own net; the top's ECO stage puts a buffer in front of them. The
  stitch should take the port buffer's output when the top is next placed.
- The AHB slave's address-phase and response registers take the `rst_fabric_n` pin as data,
  so that a transfer in the two edges before the reset synchronizer releases the slave waits
  instead of being lost. A sample is in doubt only at an edge at which the pin changes; the
  pin is timed as a `clk_fabric` input, and AMBA AHB-Lite releases HRESETn just after a rising
  edge. The sign-off crossing entry gives this reason; no test drives the pin inside the
  setup window.
- `scan_enable` is timed in shift only (4,000 ps budget at both levels; the top's flow bounds
  it to 5,975 ps). No at-speed mode times it, so the chip must give it dead cycles around a
  capture (integration notes, "Scan").
- Three mutants of the top survive (27 of 30 caught, bar 85%), the same three as in release
  1.0's runs, each equivalent at the top's ports (runs/top_route_9.rst): a one-word range
  search that no command makes, a state decode whose value the preceding state already
  loaded, and a seed macro's read register that a write reloads before any reader takes it.
- The bucket fill under live updates stays at 43 to 66% for random mixed tables
  (`signoff/pending`, doc/capacity.rst): hash fill of large random groups, ranges sized for the
  larger bank and doubled, and the 32-word copy reserve. A join tries one window only (design
  review, C6).
- The macro clock chains are still set in the ECO stages; the tree steps build them from whole
  BUFx4 steps on placement estimates. Trimming them at the tree step was tried on the
  partition and left out (each trial needs a full estimate, and a flavour-only trial gave
  leads we could not reconcile with the tree step's own figures).
- The top's clock tree reaches its registers about 475 ps after the clock port at SS, which
  keeps the lookup inputs' window short at FF (worst flat hold +8.0 ps at FF, run R6).
- The top's ECO routing session's retry on DRT-1231 ran for the first time in R7 and ended
  with 289 spacing violations; the net it stopped on is now listed for routing from the
  start. The partition's ECO routing has no such retry.
- signoff's DRC runs the kit's deck on a sample of windows (36 of the partition's 165, 198 of
  the top's 990).
- CI runs longer than the 20 minutes aimed at: the last run on record, on commit 1dd1369,
  passed in 3,133 s. The top's bench, mutants and coverage take most of it.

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

It runs the reference model's self-test, the fill check and the occupancy cases against their
generator (`make model`), `signoff run --only lock,design,bench,mutants,coverage` at the top and
`--only lock,design` for the partition, the partition's flow through global placement with
its constraint, macro, supply and floorplan checks (`make ci-flow`), and `signoff run --early`
on the placed partition and on the top's netlist, synthesized against a view of the placed
partition. CI calls it through `.ci/run`. The last CI run on record (commit 1dd1369) passed in 3,133 s.

The ECO 1 stage (`flow/eco1.mk`, the patches in `eco/`, `scripts/eco_patch.py`,
`signoff/setebos_lpm_eco1.toml`) and the rebuild check of release 1.0 against
`runs/release_1_0.hashes` stay in the tree outside the build and CI; they run at commit
bfc3b0f.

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
| `make signoff`, `make release` | release 1.1 from an empty build folder: both levels from their sources to views, sign-off of `lpm_pipe` beside the top's flow, then of `setebos_lpm`, and every own check on the final databases; then the release bars of both levels |
| `make synth-lpm_pipe`, `floorplan-lpm_pipe`, `place-lpm_pipe` | partition stages, each keeping its database |
| `make cts-lpm_pipe`, `route-lpm_pipe`, `eco-lpm_pipe`, `views-lpm_pipe` | partition back end, its ECO stage (threshold swaps, the fakerams' clock chains set for their lead at both corners, then hold-buffer recovery on register-to-register paths, an incremental route and a last flavour trim of the clock chains; `PIPE_HOLD_RECOVERY=0` leaves the recovery out) and GDS, and hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make place-setebos_lpm`, `cts-setebos_lpm`, `route-setebos_lpm`, `gds-setebos_lpm` | top stages (need the partition views) |
| `make eco-setebos_lpm`, `views-setebos_lpm`, `figure-setebos_lpm` | the top's ECO stage (threshold swaps for hold, setup and slew, the store clock chains set for their lead at both corners, then buffers in front of partition inputs and top register pins short of hold and beside clock pins over the slew limit, repeaters on long nets over it, an incremental route and a last flavour trim of the store clock chains) and GDS, hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) and routed picture |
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
