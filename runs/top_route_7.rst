T14 to T17: the top on run P7's partition, and the port budgets' reference register
===================================================================================

Why the ECO stage read port hold worse than sign-off
----------------------------------------------------

The SDC's port budgets count from ``at_mean_arrival``: the delay is set against the clock pin
of the one register whose arrival is nearest the registers' mean, chosen when the SDC is read
and with whatever wires the session holds at that moment. The top's ECO stage read the SDC
before it extracted the wires, so it chose a register with no wire parasitics loaded. A probe
on run T13's layout with sign-off's own SPEF, reading the SDC once before and once after the
SPEF (everything else the same):

.. list-table::
   :header-rows: 1

   * - Figure, FF
     - SDC before the SPEF
     - SDC after the SPEF
   * - reference register of ``clk_core``
     - ``u_broadcast.g_pipe[1].tap_data[127]``
     - ``u_engine.search_batch[3]``
   * - registers' mean arrival
     - 312.3 ps
     - 312.3 ps
   * - hold from ``key3_handle[14]`` into ``u_pipe3``
     - -9.24 ps
     - +5.31 ps
   * - hold from ``key0_addr[3]``
     - +4.01 ps
     - +18.56 ps

The first register is clocked 14.5 ps before the mean by the extracted tree, which is the
"13 ps" by which the stage had read the lookup inputs worse than sign-off since run T11.
Register-to-register paths do not depend on the reference and were read alike. Commit 7492630
reads the SDC after the SPEF in both sessions of the top's ECO stage. The flow's stages up to
global route still read the SDC before any wire estimate; that, and global route's clock
estimates (runs/top_route_6.rst), are why port paths move between the flow and sign-off.

The partition's ECO stage reads its SDC before extraction too. Its decisions are taken on
register-to-register paths and scan hops only (the hold-buffer recovery leaves every buffer on
a port path), where the reference plays no part.

Run T14: run T13's layout with run P7's partition
-------------------------------------------------

Run P7 changes no port timing of the partition's views by more than 0.42 ps at FF and
0.76 ps at SS, and keeps its LEF, so run T13's routed top stands as it was. Its GDS had to be
streamed again, since it merges the partition's GDS: the first sign-off against run P7 failed
LVS (``lpm_pipe is not drawn as in its library``). The top's GDS rules now depend on the
partition's GDS (commit 7492630). Run T14 is that stream (``make eco-setebos_lpm`` with the
partition's flow held, 8 s), then ``signoff run signoff/setebos_lpm.toml -j 8 --record``
after run P7's own sign-off: the ``levels`` check takes each partition's power from its own
run, and wants that run to have judged the same GDS.

The whole sign-off of run T14 ends in SIGNOFF PASS with 29 checks passed (32.4 minutes at
``-j 8``), ``levels`` among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T13
     - Run T14
   * - sign-off setup, worst / functional mode at SS (ps)
     - +8.7 / +30.9
     - +8.7 / +30.9
   * - sign-off hold, SS / FF (ps)
     - +3.7 / +3.2
     - +3.7 / +3.2
   * - IR drop, VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%
   * - power on the workload
     - 243.7 mW
     - 243.7 mW
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
   * - flat setup at SS, hold at FF (ps)
     - +7.5, +1.8
     - +8.5 (``key0_handle[5]`` into ``u_pipe0``), +1.8 (``key3_handle[14]`` into ``u_pipe3``)
   * - flat ``clk_core`` skew, SS / FF
     - 59.8 / 57.5 ps
     - 60.0 / 57.5 ps

Flat timing (``make flat-timing`` on run T13's signed-off top netlist and SPEF with run P7's
partition netlist and SPEF, 3.7 minutes with two jobs) passes in every mode at both corners.
The final-layout checks' bad inputs (``make check-final-cases``) each still fail on run P7's
and run T13's databases, the hold-buffer case at 11.47%. On run T14's netlists (the top's
views netlist with run P7's partition netlist), the chip chain map, the scan shift through all
eight chip chains (1,459 to 1,465 flops, no mismatch) and the four-state reset run pass
(``make chain-map scan-shift reset-x``, 6.5 minutes).

Macro clock lead
----------------

Flat timing's clock arrivals of run T14 (functional mode) give the macros' lead over the
registers' mean, each macro against its own level's registers:

.. list-table::
   :header-rows: 1

   * - Macros
     - SS
     - FF
   * - partition fakerams (eight a partition, the same in all four)
     - 21.9 to 41.7 ps
     - 21.1 to 40.3 ps
   * - ``u_store.u_link``, ``u_store.u_route``
     - 54.2, 31.5 ps
     - 29.3, 17.4 ps

The plan puts them 30 to 50 ps ahead. In each partition ``g_bank[1]``, ``g_seed[0]`` and
``g_seed[1]`` are under 30 at both corners and ``g_first[3]`` at FF. The partition's tree
step aims at 40 ps on placement estimates in whole BUFx4 steps (29.6 to 48.6 ps at SS after
that step in run P5), and routing spreads the eight by 20 ps. A trial on run P7's database with
sign-off's parasitics, every combination of LVT and SLVT on the shared root and on each
macro's own chain buffers (no routing needed), found six of eight at best inside the window at
both corners. With the root in LVT, ``g_seed[1]`` stays at 27.5 ps at FF, and ``g_first[3]``
reaches 32.0 ps at FF only at 50.6 ps at SS; with it in SLVT, ``g_seed[1]`` reaches 30.0 ps
at FF only at 54.3 ps at SS, and ``g_first[2]`` is 51.1 ps or more at SS. It is not applied. The stores' lead is cell delay, which shrinks by a
factor of about 1.85 from SS to FF, so no chain of cells keeps it within 30 to 50 at both
corners. Both stand in ``signoff/pending``; sign-off's timing, which checks the macros' 50 ps
hold, passes at both levels.

Run T15: the top from synthesis on run P7's views
-------------------------------------------------

Run T15 is the committed flow from synthesis in a second checkout: ``make eco-setebos_lpm
views-setebos_lpm NUM_CORES=8`` at commit 7492630 with run P7's views, clock report and GDS
copied in (the partition's own flow held with ``-o``). Synthesis to the routed database took
48 minutes: global route without overflow (8.94% of the resources used), detailed route
without violations after 30.1 minutes. The tree step put the partitions' port registers
within -8.7 to +4.9 ps of the top's mean at SS and the stores 64.6 and 50.1 ps ahead at SS,
32.4 and 27.1 ps at FF (placement estimates).

The ECO stage, now reading the SDC after its extraction, found what sign-off would: the
flow had left lookup inputs of ``u_pipe1`` up to 4.3 ps short of hold at FF (``key1_addr[0]``,
``key1_handle[3]`` and ``[14]``). The flow's stages read the SDC before any wire estimate,
so they had judged these paths from another reference register. The stage's hold step had
left port paths to sign-off; it now puts buffers in front of partition pins that an input
port reaches too, and keeps each only while the pin keeps a setup floor at SS in the views,
above the register pins' 20 ps since flat timing reads setup into a partition up to 23 ps
worse. It took three tries:

.. list-table::
   :header-rows: 1

   * - Commit
     - Port pins' rule
     - Outcome of the pick
   * - 646e829
     - a buffer only where setup minus 30 ps (the estimated cost) stays at 45 ps
     - no port pin qualified (the short ones had 70 to 75 ps of setup); worst hold -4.3 ps
   * - 93ba661
     - a buffer stays while setup after it stays at 43 ps
     - stopped at the first buffer to take out: ``insert_buffer`` appends a number to the
       name it is given (fixed in 3d160ee: the buffer is the pin's new driver)
   * - 3d160ee
     - as 93ba661
     - a buffer costs 26 to 28 ps of setup at SS; ``key1_addr[2]`` and ``[17]`` would keep
       42.4 and 42.6 ps and stayed 1.9 and 1.6 ps short
   * - 9b34faf
     - setup after the buffer at least 40 ps
     - 22 pins get a buffer (10 reached from top registers, 12 lookup pins of ``u_pipe1``);
       worst lookup hold left +0.6 ps at FF, before the new nets' parasitics

The stage then took 30.2 minutes with the views (detailed routing of the 22 pins' nets from
272 violations to none). The final-layout check passes (hold buffers 5.55%, SLVT 6.12%,
channels 6.59 and 8.61 um, chains 507 to 509 flops, 16 lockups). The whole sign-off of run
T15 (``signoff run signoff/setebos_lpm.toml -j 8 --record`` in the second checkout, 32
minutes) ends in SIGNOFF FAIL with 26 checks passed and three failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - ``slack`` (hold at FF, every mode)
     - -0.07 ps, ``u_broadcast.send_addr[2]`` to ``u_engine.u_gather.match_leaf[21]/SI``
     - a scan hop with no cell between the flops, so the swap stage had nothing to swap
   * - ``electrical`` (slew at SS)
     - 331.5 ps at ``u_broadcast.g_pipe[3].tap_data[44]/D`` (limit 320)
     - the far end of a 400 um repeater chain from the store column to pipe 3's taps; the
       swap stage did not look at slew
   * - ``clocks`` (clock-pin slew at TT)
     - 66.45 ps at ``u_tap.u_done_sync.q/CLK`` (limit 60)
     - the leaf net of ``clkbuf_3_6_0_tck`` (BUFx12f, five sinks): 23.7 ps at the driver and
       70.3 ps at this pin at SS, so the wire, not the driver, makes the slew

Everything else passes: setup +13.9 ps, IR drop 1.46% (VDD) and 1.37% (VSS), power 243.6 mW,
mutants 27 of 30 and 18 of 20, coverage 97.2% and 95.5%, DRC, LVS, levels.

Run T16: the ECO stage on run T15's routed database
---------------------------------------------------

Commit 91acedf gives the swap stage two more steps: a scan hop short of hold with no cell
between the flops gets its launching flop one flavour slower, and a signal pin within 5% of
the 320 ps slew limit gets its net's driver one flavour faster, each kept only while the
other side keeps its margin. Run T16 is ``make eco-setebos_lpm views-setebos_lpm
NUM_CORES=8`` at that commit on run T15's routed database (a third checkout). The swap stage
took four launching flops from LVT to RVT (``send_addr[2]``: -0.2 to +10.1 ps in its own
extraction) and two repeaters from LVT to SLVT for slew (``tap_data[44]/D``: 331.5 to 310.0 ps;
``tap_data[42]/D``: 308.8 to 288.9 ps). It also swapped the drivers of ``u_pipe3``'s
``test_mode`` and ``scan_enable`` pins, whose slews (1,171 and 892 ps) the step reads but
sign-off does not hold to a limit; those two swaps change nothing that is checked. The clock
pin's slew was left to the next run, and run T16 was stopped during its incremental route.

Run T17: a clock buffer for the far clock pin
---------------------------------------------

Only one register clock pin of run T15 reads over 57 ps of slew at SS with sign-off's
parasitics: ``u_tap.u_done_sync.q`` at 70.3 ps, at the far end of the five-sink leaf net of
``clkbuf_3_6_0_tck`` (23.7 ps at that buffer's output). Commit 1f01071 gives the ECO stage's
hold step a clock step: a register clock pin over 60 ps at SS gets a BUFx4 (LVT) beside it,
kept only while the register's data pins keep the 10 ps hold margin at FF with the clock that
much later, and the insert session routes it with the other new nets. Run T17 is ``make
eco-setebos_lpm views-setebos_lpm NUM_CORES=8`` at that commit on run T15's routed database.

The pick gave ``u_tap.u_done_sync.q`` its buffer (70.2 to 12.5 ps of slew at SS, its data
pins keeping 40.8 ps of hold at FF) besides the 22 partition pins; the stage took 28.7 minutes
with the views (detailed routing from 277 violations to none). The final-layout check passes
(hold buffers 5.55%, SLVT 6.13%, channels 6.59 and 8.61 um, chains 507 to 509 flops, 16
lockups).

The whole sign-off of run T17 ends in SIGNOFF PASS with 29 checks passed (30.3 minutes at
``-j 8``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T14
     - Run T15
     - Run T17
   * - setup, worst (ps)
     - +8.7 (shift, ``scan_out[0]``)
     - +13.9
     - +13.9 (``u_broadcast.send_valid`` to pipe 3's tap gate)
   * - hold at FF (ps)
     - +3.2
     - -0.07 (scan hop)
     - +1.6 (``key0_handle[14]`` into ``u_pipe0``)
   * - hold at SS (ps)
     - +3.7
     - +6.5
     - +6.5
   * - slew, clock-pin slew at TT
     - met
     - 331.5 ps (limit 320); 66.45 ps (limit 60)
     - met
   * - IR drop, VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%
     - 1.46% / 1.37%
   * - power on the workload
     - 243.7 mW
     - 243.6 mW
     - 243.6 mW
   * - mutants; coverage
     - 27 of 30, 18 of 20; 97.2%, 95.5%
     - the same
     - the same
   * - top cell area
     - 3,276 um2
     - 3,265 um2
     - 3,265 um2
   * - whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 26 checks passed
     - SIGNOFF PASS, 29 checks

Flat timing (``make flat-timing`` on run T17's signed-off top netlist and SPEF with run P7's
partition, 3.7 minutes with two jobs) passes in every mode at both corners: setup +9.9 ps at
SS (``key3_handle[12]`` into ``u_pipe3``), hold +0.7 ps at FF (``key0_handle[14]`` into
``u_pipe0``), ``clk_core`` skew 65.0 ps at SS and 67.0 ps at FF. The chip chain map, the scan
shift through all eight chip chains (1,459 to 1,465 flops, no mismatch) and the four-state
reset run pass on run T17's netlists (``make chain-map scan-shift reset-x``, 5.9 minutes), and
flat timing's bad-input case (a partition clock made late) still fails on run T17's files
(``make flat-timing-cases``: hold -186.5 ps, skew 246.0 ps).

Run T17 is what a clean build at commit 1f01071 gives: the partition's flow is unchanged up
to routing since run P5 (commit 1a34735), its ECO stage at this commit picks run P7's 60
buffers, the top's flow is unchanged up to routing since run T15 (commit 7492630), and its
ECO stage is this run's. It replaces run T14 as the signed-off top. Its lookup inputs keep
little hold: the ECO stage buffers a port pin only while the pin keeps 40 ps of setup at SS
in the views, and ``key0_handle[14]`` into ``u_pipe0`` (+1.6 ps in sign-off, +0.7 ps flat)
had no such room.

The store clock pins of run T17 arrive 52.5 ps (``u_store.u_link``) and 29.0 ps
(``u_store.u_route``) ahead of the top's register mean at SS, and 27.3 and 15.0 ps at FF
(flat timing's clock arrivals); the partitions' macros are as in run T14.
