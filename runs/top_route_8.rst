T18: the top from synthesis on run P8's views, with the store clocks set on the routed top
=========================================================================================

Store clock lead
----------------

Run T17's stores came 52.5 and 29.0 ps ahead of the top's register mean at SS and 27.3 and
15.0 ps at FF, against the plan's 30 to 50. The last records took that for a law of the
cells: a chain of BUFx4 LVT scales by about 1.85 from FF to SS, the register tree by 1.64
(494.2 against 300.8 ps), so no count of such buffers fits both corners. That holds for one
size and flavour only. RVT slows down more from FF to SS than LVT, and so do the smaller
buffers at these loads, so a chain that mixes them can follow the register tree. On run T17's
database with sign-off's parasitics, the step of ``flow/lib/macro_clock.tcl`` (run P8's
record) put the stores at 41.6/37.6 and 39.8/38.2 ps with BUFx2 to BUFx4 RVT for the ten
delay cells, the first of them kept at its size so that the long feed from the west root is
not routed again. A chain of ten cells has 3^10 options or more, so the step changes one cell
at a time while that helps, from the present masters and from each master given to every
cell, and keeps the best end.

Run T18
-------

Run T18 is ``make views-setebos_lpm NUM_CORES=8`` at commit 1b5669c on run P8's views: the
top from synthesis. Synthesis to the routed database took 48 minutes: global route without
overflow (9.00% of the resources used), detailed route without violations after 30.9 minutes.
The tree step put the partitions' port registers within -11.2 to +2.4 ps of the top's mean at
SS and -3.9 to +0.5 ps at FF (R12 asks for 20), and the stores 43.5 and 53.1 ps ahead at SS
and 20.0 and 28.8 ps at FF on placement estimates.

The ECO stage found, in its own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the swap stage
   * - worst setup at SS
     - -11.4 ps (``u_broadcast.g_pipe[3].tap_wr_done``)
     - +21.2 ps (one AND2 from RVT to LVT)
   * - worst hold at FF
     - -2.9 ps (scan hops from ``u_broadcast.send_data`` into ``u_engine.u_gather``)
     - +3.4 ps (14 launching flops and 2 buffers one flavour slower)
   * - store clock lead, SS / FF
     - 24.5 / 9.9 ps (``u_link``), 27.8 / 13.8 ps (``u_route``)
     - 41.1 / 37.1 ps, 39.8 / 39.3 ps (20 delay cells resized)
   * - worst standard-cell pin slew at SS
     - 739.6 ps at ``u_broadcast.g_pipe[3].tap_bist_start``'s D (limit 320)
     - the same: its driver, a BUFx12f in SLVT, has no faster flavour

The taps' ``bist_start`` net runs 380 um along the north strip from one BUFx12f to the four
taps; the flow's repairs saw it on placement estimates. The stage's routing session now puts
repeaters on such a net (commit 7ef5e76): loads in order of distance from the driver, a
BUFx12f at each 80 um of the way, driving every load beyond it. Five went in on this net. No
partition input and no clock pin needed a buffer this time.

The routing session twice stopped 24 minutes in with ``[ERROR DRT-1231] Pin
u_cmd_fifo.g_row\[13\].entry\[6\]$_DFF_P_/D does not have access point``, a net that the stage
had not touched, in the router's second pass over about 256 spacing violations (the same
count as in run T17's, which the third pass cleared). As ``signoff help closing`` describes,
the net's wires are now taken off too: ``flow/setebos_lpm/eco_route_nets.txt`` lists
``push_data[6]``, and the session routes it from the start. The third attempt routed clean
(355, 256, 259, then 0 violations, 26 minutes). The session also retries by itself on a new
DRT-1231 pin, read from its own log; that path has not run, since the listed net avoided the
stop. The last session then found the stores at 41.5/37.3 and 40.2/39.5 ps and kept every
flavour.

The top's ECO sessions after the swap stage (pick, route, trim) were started by hand with the
rule's commands on the swap stage's database: that stage had finished before the repeater
step was written, and its inputs did not change. The GDS and views then came from ``make
views-setebos_lpm NUM_CORES=8``. To check that the rule gives the same result, a second
checkout at commit 7c0dfe3 ran ``make .../eco/6_1_fill.odb NUM_CORES=8`` on a copy of run
T18's routed database (36 minutes). Its swap and pick sessions printed the same decisions, the
route went 355, 256, 259, then 0 violations without a stop, and its ``7_routed.odb`` and
``6_1_fill.odb`` are byte-identical to run T18's.

Sign-off and own checks
-----------------------

``signoff run signoff/setebos_lpm.toml -j 8 --record`` after run P8's own sign-off ends in
SIGNOFF PASS with 29 checks passed (33 minutes). Flat timing (``make flat-timing``, both
levels' sign-off netlists and SPEFs), the macro lead check, the final-layout check, the chip
chain map, the scan shift through all eight chip chains (1,459 to 1,465 flops, no mismatch)
and the four-state reset run pass; the macro lead check's bad-input case still fails as it
should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T17
     - Run T18
   * - sign-off setup at SS
     - +13.9 ps
     - +22.0 ps (``key0_handle[5]`` into ``u_pipe0``)
   * - sign-off hold at SS / FF
     - +6.5 / +1.6 ps
     - +9.9 / +3.6 ps (``u_broadcast.send_data[8]`` to pipe 0's tap)
   * - worst signal slew at SS (limit 320 ps)
     - 310 ps
     - 299.6 ps (``place3043/A``)
   * - clock-pin slew at TT (limit 60 ps)
     - 
     - 48.6 ps (``u_tap.u_done_sync.q``)
   * - IR drop, VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%
   * - power on the workload
     - 243.6 mW
     - 243.7 mW
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
   * - flat setup at SS, every mode
     - +9.9 ps
     - +6.3 ps (``u_cmd_fifo.g_row[4].entry[47]`` to ``u_engine.cmd_prefix``, fabric to core)
   * - flat hold at FF, every mode
     - +0.7 ps
     - +1.7 ps (``key1_handle[14]`` into ``u_pipe1``)
   * - flat skew of ``clk_core``, SS / FF
     - 65.0 / 67.0 ps
     - 60.1 / 48.1 ps
   * - partition fakerams ahead of their registers, SS / FF (``make macro-lead``)
     - 21.9 to 41.7 / 21.1 to 40.3 ps
     - 38.8 to 47.1 / 32.2 to 40.6 ps
   * - store macros ahead of the top's registers, SS / FF
     - 52.5, 29.0 / 27.3, 15.0 ps
     - 41.5, 40.2 / 37.3, 39.5 ps
   * - hold buffers, SLVT (own check)
     - 5.55%, 6.13%
     - 5.60%, 6.45%

The flat hold path at FF, from ``build/flat_t18/func_FF/hold.rpt``::

    Startpoint: key1_handle[14] (input port clocked by clk_core)
    Endpoint: u_pipe1/handle_0[14]$_DFF_P_
         1    1.6    7.6    1.5  300.6 v key1_handle[14] (in)
                     4.9    0.0  355.5 v u_pipe1/handle_0[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    15.1    1.2  340.0 ^ u_pipe1/handle_0[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0  348.0   clock reconvergence pessimism
                            5.8  353.8   library hold time
                                 1.7   slack (MET)

With both levels' macro clock pins inside the window, the two ``signoff/pending`` rows are
removed.

Not done or not checked
-----------------------

- The store chains are sized in the ECO stage, not in the tree step, which still works in
  whole BUFx4 LVT steps on placement estimates.
- The retry on a new DRT-1231 pin has not run. The partition's ECO routing has no retry and
  no list; run P8's routed without a stop.
- The trim sessions' closing check read the first path group only, so the top's printed
  309.1 ps of setup at SS after the trim was not the worst figure. With commit c10e186, which
  takes every group, the second checkout's session printed 21.0 ps. Sign-off's timing judged
  the result.
- Editing ``flow/lpm_pipe/eco_macro_clock.tcl`` (commit c10e186) while ``make
  views-setebos_lpm`` was running made that make start the partition's ECO again at
  ``NUM_CORES=8``. It was stopped in the hold-recovery pick sessions; run P8's final database,
  GDS and views were untouched, its intermediate ``6_1_fill.odb`` was restored from the final
  database, and the stage's timestamps were set with ``make -t``.
