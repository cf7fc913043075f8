Release 1.1 runs
================

Release 1.1 (``ID`` 0x4C50_4D02) is built from its sources: the ``OCCUPANCY`` register, the
repairs at the AHB port across core and fabric resets, the TAP's update edges and
``BIST_STATUS`` across a core reset, the hold-buffer count that names every cell added for
hold, and ``scan_enable`` timed in shift. This record holds run R6, the first layout of both
levels from those sources, and its sign-off, and run R7, the first uninterrupted
``make signoff`` from an empty build folder, at commit f51191d, after the engine's held
registers were given a reset.

Run R8
------

``make signoff`` ran in a fresh clone of commit 7496763 with an empty build folder and the
specification's lock beside the clone (signoff 1.6d, 15 cores)::

   start 2026-12-30 14:22:34 UTC
   partition views 2026-12-30 14:57:47 UTC
   sign-off 2026-12-30 17:45:00 UTC
   own checks 2026-12-30 18:29:24 UTC

   lpm_pipe: SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setebos_lpm: SIGNOFF PASS setebos_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: exit 0

Partition: DEF, LEF, netlist and Liberty views byte-identical to release 1.0's; setup +3.9 ps
at SS, hold +9.4 ps at FF, 56.44 mW, drop 0.680% on VDD and 0.668% on VSS, mutants 30 of 30
and 18 of 20, coverage 100%.

Top: synthesis to the routed database equal to R7's (the routed DEF has the same SHA-256,
90cb804d...). The ECO stage picked four register-pin buffers on ``u_broadcast.g_pipe[0]``'s
tap registers and the ``scan_enable`` port buffer, routed with 0 violations (no DRT-1231
stop), and ended at hold +3.6 ps and setup +6.5 ps at SS and hold +6.9 ps at FF in its own
timing. Sign-off: slack 84 of 84 (setup +5.3 ps at SS, hold +3.58 ps at SS), ``rtl`` 7 of 7,
bench 17 of 17, gatesim, mutants (90% and 100%), coverage 98.45% of lines and 97.81% of
branches, DRC, lvs, equiv, crossings 19 of 19, electrical 25 of 25, levels, goals 4 of 4;
power 248.42 mW with the partitions counted, 238.49 mW in macros; drop 1.4611% on VDD
(9.21 mV) and 1.3714% on VSS (8.64 mV) at ``u_pipe3``, against 1.6%; with the partition's
0.680%, 2.14% of 2.4% at the workload power.

Own checks: final layout at both levels (partition hold buffers 9.68%, SLVT 7.01%,
utilization 53.65%; top hold buffers 3.74%, 2,639 cells counting the four ECO buffers, SLVT
5.20%, channels 8.61 um, edges 10.80 um), flat timing (func, capture and bist setup +2.6 ps
at SS and hold +3.6 ps at SS, +7.3 ps at FF; shift setup +75.7 ps, hold +3.6 ps; ``clk_core``
skew 76.9 ps at SS and 42.2 ps at FF), port clock (-6.7 to -0.2 ps at SS, -5.7 to -1.2 ps at
FF from the top's mean), macro lead (partition fakerams 37.5 to 47.4 ps at SS, 33.5 to 43.9
ps at FF; store macros 39.3 and 39.9 ps at SS, 39.4 and 40.5 ps at FF), exception proofs (35
and 44 checks), chain map (chip chains 1,756 to 1,762 flops), scan shift, reset-x
(``RESET X PASS``) and lane lockstep (12,925,808 core cycles), all passed.

The ``macro_power_mw`` goal was seen to fail on a bad input: ``signoff run
signoff/setebos_lpm.toml --only power,goals`` on R8's databases in a scratch checkout without
the partition's sign-off folder gave ``fail macro_power_mw: 12.718 (at least 102)``
(power_mw 22.65).

Flat timing's worst setup in func at SS (+2.6 ps) is below the sign-off slack check's +5.3 ps;
both pass. It was not looked into.

Run R7
------

Commit f51191d resets every held register of the rebuild engine and its range, gather and
seed-lane units, orders the top's sign-off after the partition's, and adds a goal on the top's
``macro_power_mw``. ``make signoff`` ran in a fresh clone of that commit with an empty build
folder and the specification's lock beside the clone (signoff 1.6d, 15 cores)::

   start 2026-12-30 01:56:40 UTC
   partition views 2026-12-30 02:45:47 UTC
   sign-off 2026-12-30 05:18:13 UTC

Before the run, the four-state reset check ran on synthesized netlists of both levels (the
top synthesized against the placed partition's view, as in CI): on the RTL of commit 1dd1369
it fails as on R6's final netlists (``wr_done`` unknown from 1,726.380 ns, ``STATUS``
unknown, ``RESET X FAIL: 2 outputs unknown``), and on f51191d it passes. The bench passed all
twelve runs on f51191d.

Partition. Synthesis to views took 49 minutes. The partition's RTL is unchanged, and its DEF,
LEF and Liberty views are byte-identical to release 1.0's (``runs/release_1_0.hashes``). Its
sign-off ran beside the top's flow, from 02:45:47 to 04:16:57 UTC at ``-j 6``::

   PASS  slack        72 of 72 items passed, 92 s
   PASS  power        3 of 3 items passed, 3042 s
   PASS  ir           2 of 2 items passed, 4781 s
   PASS  rtl          6 of 6 items passed, 5029 s
   PASS  gatesim      20 of 20 items passed, 5271 s
   PASS  mutants      2 of 2 items passed, 5469 s
   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.9 ps at SS and hold +9.4 ps at FF, power 56.44 mW on the workload at SS (50.92
mW of it the eight SRAMs' counted 3 mW and their Liberty power), static drop 0.680% on VDD and
0.668% on VSS (limit 0.8% at the workload power, so 0.85% at 1.25 times it against a share of
1.0%), mutants 30 of 30 and 18 of 20, and coverage 100% of lines and branches.

Top. Synthesis gave 42,155 um2 of cells before placement (R6: the same RTL without the new
resets). In the flow's own timing, which times the test pins free, the worst setup at
placement was -84.9 ps and at global routing -85.5 ps (TNS -331 ps), on the scan path from
``scan_lockup_core_1`` into ``u_pipe0/scan_in[1]``, which only shift sensitizes; detailed
routing ended with 0 violations. The ECO stage then failed:

- The threshold swaps (42 cells) took setup at SS from -16.6 to +6.5 ps and left hold at FF
  at +7.0 ps, but hold at SS at -0.4 ps, from ``u_broadcast.send_data`` into pipe 0's tap
  registers (``u_broadcast.g_pipe[0].tap_data[84]`` and three more). Those paths hold only
  RVT cells, which have no slower flavour, and the stage took hold at SS into account nowhere.
- The routing session stopped on DRT-1231 at ``u_ahb_slave.store_link_data[22]``'s SE pin
  (net ``net6164``), and its retry, run here for the first time, took that net's wires off and
  routed again. That route ended after 64 iterations with 289 violations on M1 and M2, 288 of
  them metal spacing between clock nets (the update queue's gated row clocks,
  ``u_ahb_slave.store_clk``, ``u_core_link.read_clk``, pipe taps) and the supply rails.
- The last session, the macro clock trim, stopped on its own guard: ``eco: worst min slack at
  slow -1.6 ps after the trim``.

So the top has no final database in R7, and its sign-off did not run. ``make signoff`` then
started the own checks, whose rules began the top's ECO stage again; we stopped that by hand
at 05:21 UTC, since it would repeat the failure. The goal on ``macro_power_mw`` was therefore
not seen to judge a top run.

Own checks on R7's databases: ``make reset-x`` on the partition's final netlist and the top's
routed netlist (the ECO stage adds buffers and changes flavours only) passes::

   RESET X PASS
   ahb_hrdata                   'h4c504d02 (ID), 'h00000005 (STATUS), hresp 0 0

The other own checks need the top's final database and were not run.

Mends tried on R7's database
----------------------------

Two commits mend the ECO stage's failures: 0ab3a23 buffers a top register's data pin that the
swaps leave under 3 ps of hold at SS or FF, and a7a3d18 lists ``net6164`` among the nets that
the routing session routes from the start. The stage's four sessions were then run by hand, one
after another, on R7's routed top database (``base/6_final.odb``) in a scratch folder, as the
make rule runs them, at 4 and 8 threads:

- swaps: the same 42 cells, hold at SS still -0.4 ps;
- pick: four buffers, at ``u_broadcast.g_pipe[0].tap_data[84]``, ``[89]``, ``[109]`` and
  ``[123]``, and the ``scan_enable`` port buffer; hold at SS -0.4 to +3.5 ps, setup at SS
  +6.0 ps;
- routing: no DRT-1231 stop, 0 violations after 29.7 minutes of detailed routing;
- macro clock trim: ``eco: worst min slack at slow 3.6 ps after the trim``, setup +6.5 ps at
  SS, hold +6.9 ps at FF, store macros 39.3 to 40.6 ps ahead of the register mean, the
  partitions' port registers within 1.4 ps of it.

This is not a whole run: the top's final report, GDS and views, its sign-off and the own checks
on it were not run, apart from the probes below.

Probes of signoff on that database, each a run of its own with ``--only`` (a scratch checkout of commit a7a3d18, the stage's output
taken as ``eco/6_final.odb``, the partition's R7 build and sign-off linked in)::

   PASS  slack        84 of 84 items passed, 224 s
   figures: period_ns=0.833 setup_slack_ns=0.005287 hold_slack_ns=0.00358

   PASS  power        4 of 4 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 1724 s
   goals macro_power_mw pass 238.49 (at least 102)
   figures: power_mw=248.42

(The ``goals`` check of that run failed only for want of the figures of checks left out: bench
and size.) The power of the block with its four partitions counted is 248.42 mW on the
workload at SS, 238.49 mW of it in macros. The top's drop is 1.461% on VDD and 1.371% on VSS,
both worst at ``u_pipe3``, within the top's 1.6%; with the partition's 0.680% the two levels
take 2.14% of the 2.4% at the workload power, or 2.68% of 3% at 1.25 times it.

The worst hold is +3.58 ps at SS in every mode, from ``u_broadcast.send_data[80]`` into pipe 0's
tap register, one bit beside the four that got a buffer; the worst setup is +5.3 ps at SS, from
``key2_handle[6]`` into ``u_pipe2``.

R6 is not one uninterrupted ``make signoff`` from an empty build folder. Its stages ran in the
project's own build folder over two sessions, and the stages that later commits touched were
run again from the database before them, as the make rules do. Each step below says what ran,
at which commit, and how the inputs of the stages that were not run again were shown to equal
the committed ones.

Layout
------

- Partition (29 December, 03:53 to 04:38 UTC, 4 threads): synthesis to views on the
  partition's sources of commit defead4, which no later commit changes. Its ECO stage's hold
  picks ran on the shift constraints from before commit 4aaa73b, which frees ``scan_enable``
  in shift. In the second session the four pick sessions were run again on the same swapped
  database with the committed constraints and gave the same list of 60 buffers; the later
  sessions read only the functional constraints. A fresh synthesis of the partition at commit
  9751ee9 gave a byte-identical netlist. The partition's DEF, LEF, netlist and Liberty views
  are byte-identical to release 1.0's (``runs/release_1_0.hashes``).
- Top (06:29 to 08:24 UTC, 8 threads): synthesis to views on the RTL of commit 5ee80ad. A fresh
  synthesis at commit 9751ee9 gave a byte-identical netlist, and at commit a6c9c46, whose
  only RTL change arms two simulation assertions, one identical but for its source paths.
  Placement ended at +15.8 ps worst setup slack, the clock tree step at -29.5 ps (TNS -221 ps)
  and global routing at -12.8 ps (TNS -426 ps) in the flow's own timing, which the ECO stage
  then closes; detailed routing ended with 0 violations in 24 minutes at 20.4 GB peak.
- The session ended before sign-off. In the next one the source files' times were set back
  behind the databases', after the checks above, so that make took the stages as built.

First sign-off at 9751ee9
-------------------------

``make signoff`` at commit 9751ee9 (signoff 1.6d) started at 14:38:48 UTC on that build. The
partition's sign-off failed ``gatesim`` in all 20 runs: the gate-level runs start every
register at one, and the top's RTL engine, which the partition's runs keep, stopped at the
first clock edge on its occupancy assertion, before any reset had cleared its state. That run
was stopped once its other checks had reported (all passed but ``mutants``, which had not
ended). The top's sign-off failed two checks, both found because shift now times
``scan_enable``:

- ``crossings``: 264 crossings in shift without an entry, the two reset synchronizers' inputs
  (``rst_core_n`` into ``u_reset_ctrl.u_fabric_core``, ``rst_fabric_n`` into
  ``u_reset_ctrl.u_core_fabric``), which the reset entry named for the functional and BIST
  modes only.
- ``electrical``: ``scan_enable`` meets logic without a buffer. The scan stitch hangs the
  eight scan-out gates on the port's own net, beside its input buffer.

Every other check of the top passed (excerpt)::

   PASS  slack        84 of 84 items passed, 5498 s
   PASS  bench        17 of 17 items passed, 5547 s
   PASS  coverage     3 of 3 items passed, 5920 s
   OPEN  rtl          4 of 6 items passed, 6883 s
   PASS  gatesim      24 of 24 items passed, 6968 s
   PASS  mutants      2 of 2 items passed, 7540 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL setebos_lpm (not signed off): 25 passed; failed: crossings, electrical, levels; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

with setup +7.9 ps at SS and hold +7.6 ps at FF. ``levels`` failed because no passing run of
the partition had judged its GDS. ``rtl`` failed inside the whole run again, with 264
registers' next states unproved (lane 1's merged engine registers, and now also the AHB
slave's ``data_write`` and ``error_first``) and ``ahb_hrdata[1]``: the pending row's points.
The mutants' three survivors are the three found equivalent at the top's ports in run T19
(top_route_9.rst).

Repairs and the top's ECO stage again
-------------------------------------

- Commits 03fb73f and 59561cf (after a first attempt, below): the bench drives the resets
  before the first clock edge, and the engine's two assertions skip time zero.
- Commit 3554577 adds a port-buffer pass to the top's ECO stage: the pick session lists the
  loads that an input port meets without a buffer, and the insert session gives them a
  BUFx4 at their centre, routed with the stage's other nets. The reset crossing entry names
  shift too.

The top's ECO stage and views ran again from the routed database at 3554577 (16:18 UTC, 8
threads), in a second checkout of that commit with a copy of the top's build folder and the
partition's folder linked. The pick session listed one port, ``scan_enable``, with its eight loads,
and the buffer went in at (1.93, 149.01) um; the routing session (with the stage's two
long-net repeaters and the 13 resized clock cells' nets, as before) ended with 0 violations
in 28.6 minutes at 20.4 GB peak. The stage's own timing after the buffers: worst setup +7.1 ps
at SS, worst hold +5.8 ps at FF (new nets without parasitics).

A first attempt at the assertion, a simulation-only flag under ```ifndef SYNTHESIS`` (commit
a6c9c46), failed signoff's ``design`` check (``tool_switches``: code that one tool reads and
another does not) in the top's sign-off started on it, and was taken out again (4d418de).
The bench then drove the resets at 0.1 ns, before the first ``clk_core`` edge (03fb73f), but
a run from ones still stopped at time zero, where the simulator's start-up values make a clock
edge; the assertions now skip time zero (59561cf). Both changes lie inside the assertions, so
synthesis reads the same tokens, and a fresh synthesis of the top at 59561cf is
byte-identical to R6's but for its source paths.

Sign-off at 3554577
-------------------

Both levels' whole sign-offs (``signoff run signoff/LEVEL.toml --record``, the partition at
``-j 4``, the top through ``make signoff-setebos_lpm`` at ``-j 6``) started at 17:39 UTC in the
second checkout, with the specification's lock beside it (the lock was judged at both levels).
The top's ended at 20:02 UTC::

   OPEN  rtl          4 of 6 items passed, 7871 s
   PASS  gatesim      24 of 24 items passed, 7999 s
   PASS  drc          3 of 3 items passed, 8518 s
   PASS  mutants      2 of 2 items passed, 8546 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL setebos_lpm (not signed off): 26 passed; failed: crossings, levels; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

- Passed: slack 84 of 84 (setup +7.9 ps at SS; hold +7.6 ps at FF at ``key0_addr[17]`` in
  func, capture and bist, +4.9 ps in shift at ``scan_enable``), electrical 25 of 25, bench 17
  of 17, gatesim 24 of 24, coverage (98.4% of lines, 97.7% of branches), mutants (27 of 30, 20
  of 20; the three survivors of the first sign-off), clocks (48.5 ps worst clock-pin slew),
  power (22.73 mW, the partitions left out, against 248.2 mW with them in R3; not looked
  into), IR (0.96%), DRC (0 violations on 198 windows), lvs, equiv and the rest.
- ``crossings`` failed: the reset entry that 3554577 extended to shift asked synchronizer
  structure of the registers that shift's reset bypass feeds (``rst_core_n`` into
  ``u_bist_ctrl.bist_active`` and others). Commit ebb507e gives shift an entry of scheme
  ``other`` instead, and ``signoff run signoff/setebos_lpm.toml --only crossings`` on R6's build
  then passed 19 of 19 (55 s).
- ``levels`` failed: no run of the partition's own had judged its GDS when the top's ended.
- ``rtl`` failed again with the pending row's points (264 registers, ``ahb_hrdata[1]``).

The partition's had not ended when this record was last written (20:05 UTC): lock, placement,
grid, size, structure, design, lvs, equiv, routing, crossings, parasitics, electrical, slack
(72 of 72; setup +3.9 ps at SS at a write-buffer clock gate from ``bist_start``, hold +9.4 ps
at FF), corners and coverage had passed.

``scan_enable`` in shift, from the sign-off's timing tables at 59561cf: at the top 6,375
setup endpoints, worst +4.89 ns at SS and +5.13 ns at FF (``u_pipe3/scan_enable``), hold
+31.1 ps at SS and +4.9 ps at FF (``u_engine.u_ranges.owned_32[247]``); in the partition 1,932
endpoints, setup +5.54 ns at SS and +5.67 ns at FF, hold +18.7 ps at SS and +11.6 ps at FF.

Own checks on R6
----------------

Run in the second checkout at 59561cf on R6's final databases (flat timing on the top's
sign-off extraction at 59561cf and the partition's from the first sign-off, of the same
partition database):

- ``make check-final-lpm_pipe``: hold buffers 9.68% (2,032 ``hold*`` cells, 148.1 of 1,530.1
  um2), SLVT 7.01%, utilization 53.65%, chains 241 to 242, all passed.
- ``make check-final-setebos_lpm``: hold buffers 3.25% (2,280 cells, 166.2 of 5,113.2 um2;
  every name the flow gives a hold cell counted, and only ``hold*`` cells present, since the
  ECO stage inserted no hold buffer), SLVT 5.43%, channels 8.61 um and edges 10.80 um, top
  segments 792 to 794, 16 lockup latches, all passed.
- ``make flat-timing``: passed; func, capture and bist setup +7.9 ps at SS (bist +8.9 ps),
  hold +8.0 ps at FF; shift setup +124.8 ps at SS, hold +4.9 ps at FF; ``clk_core`` skew
  98.7 ps at SS and 59.5 ps at FF (88.7 and 51.0 ps in R3).
- ``make port-clock``: -6.3 to +0.8 ps at SS and -7.6 to -1.1 ps at FF from the top's mean,
  passed. ``make macro-lead``: fakerams 37.9 to 47.4 ps at SS and 33.4 to 43.7 ps at FF, store
  macros 40.6 and 41.1 ps at SS and 40.3 and 39.1 ps at FF, passed.
- ``make exception-proofs``: 35 checks on the partition and 44 on the top, 0 failures.
- ``make chain-map`` and ``make scan-shift``: chip chains 1,756 to 1,762 flops, SCAN SHIFT
  PASS (693 s).
- ``make lane-lockstep``: 12,925,808 core cycles compared in 12 runs, LANE LOCKSTEP PASS; lane
  1's offset bits rose and fell 9,074 to 127,533 times.
- ``make reset-x``: **RESET X FAIL: 2 outputs unknown**. The partitions' ``wr_done`` is unknown
  from 1,726 ns and ``STATUS`` reads ``CORE_READY`` unknown. A probe of every flip-flop in the
  gate-level run found the engine's ``state[3]`` unknown first, at 1,720.5 ns, 2,053 core
  cycles after the release, as the store clear ends; the unknown in its next-state cone comes
  from ``u_engine.cmd_short``, a command register without reset that the RTL reads only in
  command states. The logic that synthesis built for R6 lets it through where R3's did not.
  signoff's two-state gate-level runs of the final netlist from every register at one and
  from three random starts passed in the first sign-off, so we take this for X pessimism of
  the four-state gate-level simulation, but that is not proved. Resetting the command
  registers would need a new layout; it is listed as a miss.

The bench's new tests
---------------------

The tests for the four port defects were run on the RTL before the repairs (commit f9b7eeb
with the final bench, ``tb/run.sh``) and failed, each with its own errors::

   resets:        14 errors (core_reset_reads 5, core_reset_writes 3, release_writes 6)
   march_faults:  16 errors (tap_update_edges 12, bist_status_reset 4)

On the repaired RTL all twelve runs pass (``tb/run.sh`` at 03fb73f, and signoff's ``bench`` at
9751ee9: 17 of 17 items).
