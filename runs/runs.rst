Runs
====

One row for each run that decided something. Timing is at SS with 5% derate and 25 ps
setup uncertainty unless the record says otherwise; figures that rest on the fakeram views
are estimates, since those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - M1
     - 0bf1fd8
     - model
     - fill measurement
     - 
     - 
     - 
     - 
     - 
     - 
     - model_fill.rst
   * - P1
     - fad3112
     - ``lpm_pipe``
     - placement
     - -7.3
     - -7.3
     - 5.5
     - 
     - 
     - 1,305
     - pipe_place_1.rst
   * - T1
     - 72b83f8
     - ``setebos_lpm``
     - placement (provisional partition view)
     - +98.6
     - 0
     - 5.2
     - 
     - 
     - 3,315
     - top_place_1.rst
   * - B1
     - 892e2b7
     - ``setebos_lpm``
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_mutants_1.rst
   * - T2
     - 7839088
     - ``setebos_lpm``
     - clock tree
     - +37.2
     - 0
     - 9.5 (FF)
     - 0 (previous pass)
     - 
     - 
     - top_cts_1.rst
   * - P2
     - eceb710
     - ``lpm_pipe``
     - routed, hold ECO, GDS and views
     - +0.1
     - 0
     - 5.1
     - 
     - 0
     - 1,484
     - pipe_route_1.rst
   * - P3
     - 8fc2070
     - ``lpm_pipe``
     - full sign-off (ECO database)
     - +0.1
     - 0
     - 5.1
     - 0
     - 0
     - 1,484
     - pipe_signoff_1.rst
   * - T3
     - 8fc2070
     - ``setebos_lpm``
     - global route; detailed route stopped (8,663 violations after pass 1)
     - +24.9 (clock tree)
     - 0
     - 7.4 (FF)
     - 0
     - 
     - 
     - top_route_1.rst
   * - P4
     - d42f3dd
     - ``lpm_pipe``
     - full sign-off (ECO database), SIGNOFF PASS
     - +0.1
     - 0
     - 5.1
     - 0
     - 0
     - 1,484
     - pipe_signoff_2.rst
   * - T4
     - 596f106 (signoff at d42f3dd)
     - ``setebos_lpm``
     - routed, GDS, full sign-off (FAIL)
     - -44.4 (shift output, SS)
     - 0
     - -17.2 (SS), -14.9 (FF)
     - 0
     - 0
     - 3,260
     - top_route_2.rst
   * - T5
     - 001ae89
     - ``setebos_lpm``
     - routed, GDS, views, full sign-off (FAIL)
     - +1.8 (flat, SS)
     - 0
     - -20.3 (FF, shift)
     - 0
     - 0
     - 3,537
     - top_route_3.rst
   * - P5
     - cf2377a (flow from synthesis at 1a34735)
     - ``lpm_pipe``
     - re-implemented from synthesis, ECO, full sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - 5.2 (FF)
     - 0
     - 0
     - 1,491
     - pipe_signoff_3.rst
   * - T6
     - 44f9453 (sign-off at 1e38d51)
     - ``setebos_lpm``
     - routed, GDS, views, full sign-off (FAIL)
     - -1.5 (SS, ``key1_addr[21]``)
     - -1.5
     - -49.3 (FF, shift)
     - 0
     - 0
     - 3,313
     - top_route_4.rst
   * - T7
     - 1e38d51 (second checkout)
     - ``setebos_lpm``
     - routed, ECO, sign-off stopped after 19 checks
     - -23.1 (SS, ``u_cmd_fifo`` to ``u_engine``)
     - -99.6
     - met
     - 0
     - 0
     - 
     - top_route_5.rst
   * - T8
     - ab598d9 (ECO at 82d4542, sign-off at 79f428a)
     - ``setebos_lpm``
     - routed, ECO, GDS, views, full sign-off (SIGNOFF OPEN: IR drop, one shift hold path)
     - +14.2
     - 0
     - -76.2 (FF, shift)
     - 0
     - 0
     - 3,283
     - top_route_5.rst
   * - T9
     - 0889187 (scratch configurations on run T8's ECO database)
     - ``setebos_lpm``
     - ``signoff run --only ir`` with the bump sources moved one and two M9 strap pitches east
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route_6.rst
   * - T10
     - ee1f060 with the first form of 26e8026
     - ``setebos_lpm``
     - floorplan to global route, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route_6.rst
   * - T11
     - 26e8026
     - ``setebos_lpm``
     - routed, ECO, GDS, views, full sign-off (every check passes but the two pending rows it asked to remove)
     - +8.1
     - 0
     - 0.5 (FF)
     - 0
     - 0
     - 3,274
     - top_route_6.rst
   * - P6
     - c7ddc86 (second checkout, on run P5's routed database)
     - ``lpm_pipe``
     - ECO with hold-buffer recovery, views, full sign-off, SIGNOFF PASS (not used by the top)
     - +4.4
     - 0
     - 5.2 (FF)
     - 0
     - 0
     - 1,488
     - pipe_signoff_4.rst
   * - T12
     - cb83b0c (ECO stage on run T11's routed database)
     - ``setebos_lpm``
     - ECO with hold buffers at partition inputs, GDS, views, full sign-off (SIGNOFF PASS, 29 checks)
     - +8.7
     - 0
     - 3.2 (FF)
     - 0
     - 0
     - 3,276
     - top_route_6.rst
   * - T13
     - 2d356bd (ECO stage on run T11's routed database)
     - ``setebos_lpm``
     - ECO without hold swaps on port paths, GDS, views, full sign-off (SIGNOFF PASS, 29 checks); flat timing met
     - +8.7
     - 0
     - 3.2 (FF)
     - 0
     - 0
     - 3,276
     - top_route_6.rst
   * - P7
     - bca6613 (on run P5's routed database)
     - ``lpm_pipe``
     - ECO with hold-buffer recovery on register-to-register paths, views, full sign-off (SIGNOFF PASS, 27 checks); hold buffers 9.74%
     - +2.6
     - 0
     - 5.2 (FF)
     - 0
     - 0
     - 1,487
     - pipe_signoff_5.rst
   * - T14
     - 7492630 (run T13's routed top, streamed again with run P7's partition)
     - ``setebos_lpm``
     - GDS, full sign-off (SIGNOFF PASS, 29 checks); flat timing met
     - +8.7
     - 0
     - 3.2 (FF)
     - 0
     - 0
     - 3,276
     - top_route_7.rst
   * - T15
     - 7492630 to route, ECO stage of 9b34faf (second checkout, run P7's views)
     - ``setebos_lpm``
     - synthesis to GDS and views, full sign-off: SIGNOFF FAIL (hold -0.07 ps on a scan hop, one data pin's slew, one clock pin's slew at TT)
     - +13.9
     - 0
     - -0.07 (FF)
     - 0
     - 0
     - 3,265
     - top_route_7.rst
   * - T16
     - 91acedf (ECO stage on run T15's routed database, third checkout)
     - ``setebos_lpm``
     - ECO swap stage (four launching flops for scan-hop hold, two repeaters for slew), stopped during the incremental route for run T17
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route_7.rst
   * - T17
     - 1f01071 (ECO stage on run T15's routed database)
     - ``setebos_lpm``
     - ECO with hold buffers at port and register pins and a clock buffer, GDS, views, full sign-off (SIGNOFF PASS, 29 checks); flat timing met
     - +13.9
     - 0
     - 1.6 (FF)
     - 0
     - 0
     - 3,265
     - top_route_7.rst
   * - P8
     - 1b5669c (on run P5's routed database)
     - ``lpm_pipe``
     - ECO with the macro clock step and hold-buffer recovery, views, full sign-off (SIGNOFF PASS, 28 checks); fakeram clock leads 39.1 to 47.9 ps (SS) and 32.1 to 40.3 ps (FF) in the stage's own timing
     - +2.6
     - 0
     - 5.1 (FF)
     - 0
     - 0
     - 1,487
     - pipe_signoff_6.rst
   * - T18
     - 1b5669c to the swap stage, ECO routing session of 7ef5e76 (run P8's views)
     - ``setebos_lpm``
     - synthesis to GDS and views with the store clock step, long-net repeaters and one listed net in the ECO route; full sign-off (SIGNOFF PASS, 29 checks); flat timing met; every macro clock pin 30 to 50 ps ahead at both corners
     - +22.0
     - 0
     - 3.6 (FF)
     - 0
     - 0
     - 3,274
     - top_route_8.rst
   * - M2
     - 3e80e89
     - model
     - table fill under live updates, five placement rules (43 to 66% for random mixed tables with the specified rule, best 73%)
     - 
     - 
     - 
     - 
     - 
     - 
     - model_fill_2.rst
   * - P9
     - synthesis at 4d2af7c's content, flow of afb11ee
     - ``lpm_pipe``
     - synthesis to views on the final RTL; sign-off failed: setup -0.43 ps on one port path, scan enable slew 351.6 ps at FF, clock-pin slew 64.7 ps at TT
     - -0.4
     - -0.4
     - 7.3 (FF)
     - 0
     - 0
     - 1,503
     - pipe_signoff_7.rst
   * - P10
     - ECO stage of ddad4c9 on run P9's routed database
     - ``lpm_pipe``
     - ECO with the SDC read after the wires: port setup mended; slews unchanged
     - +5.2
     - 0
     - 7.3 (FF)
     - 0
     - 0
     - 
     - pipe_signoff_7.rst
   * - P11
     - clock tree to views at d862d22 on run P9's placement
     - ``lpm_pipe``
     - 30 um leaf clusters and 40% slew margin: clock slew 52.5 ps at TT, every fakeram clock pin inside its window; scan enable 378 ps at FF
     - +4.0
     - 0
     - 11.2 (FF)
     - 0
     - 0
     - 
     - pipe_signoff_7.rst
   * - P12
     - global route to views at 2f6d823 on run P11's clock tree
     - ``lpm_pipe``
     - fanout of 24 at global route; sign-off SIGNOFF PASS, 28 checks
     - +3.9
     - 0
     - 9.4 (FF)
     - 0
     - 0
     - 1,530
     - pipe_signoff_7.rst
   * - T19
     - synthesis at 4d2af7c's content through route (run P9's views), ECO stage of eafe493 on run P12's views
     - ``setebos_lpm``
     - synthesis to route (run P9's views), ECO and views on run P12's views with partition clock trim and a split of one heavy net; full sign-off (SIGNOFF PASS, 29 checks); own checks pass except flat timing (setup -9.7 ps on 18 lookup inputs)
     - +9.3
     - 0
     - 6.0 (FF)
     - 0
     - 0
     - 5,030
     - top_route_9.rst
   * - T20
     - 87cf6fb and 02bdf34 on run T19's routed database
     - ``setebos_lpm``
     - experiment: partition views with their derates (sign-off's timing of run T19 then -6.1 ps setup on 12 lookup inputs, as flat timing read), and the ECO's swap session with the clock chains set first (stopped after that session)
     - +5.6 (ECO session)
     - 0
     - 5.8 (FF)
     - 
     - 
     - 
     - top_route_10.rst
   * - R1
     - 02bdf34 (sign-off recipe of 9f775fa on the same build)
     - both
     - release attempt from an empty build folder: partition to views, its sign-off FAIL on clock slew at TT (61.4 ps, placement with 40% of slew margin); no sign-off of the top
     - +3.9
     - 0
     - 
     - 0
     - 0
     - 
     - release_1.rst
   * - R2
     - 1e35347, finished at c440de0 (sign-off recipes only)
     - both
     - release run from an empty build folder: partition byte-identical to run P12, SIGNOFF PASS (27 checks, release bars 28); top from synthesis on the mended views, SIGNOFF PASS (28 checks); flat timing, macro lead, port clocks, final layout and exception proofs pass
     - +8.3
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 5,042
     - release_1.rst
   * - R3
     - 60dabba
     - both
     - Release 1.0: one uninterrupted ``make signoff`` and ``make release`` from an empty build folder; every database and view byte-identical to run R2's; SIGNOFF PASS at both levels (27 and 28 checks, release bars 28 and 29); every own check passes
     - +8.3
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 5,042
     - release_1.rst
   * - C1
     - 5b4e729 (content of 60dabba)
     - both
     - second clean ``make signoff`` after release 1.0: partition SIGNOFF PASS (28 checks, lock judged), equal to R3; top SIGNOFF FAIL on ``rtl`` alone (lane 1's merged registers unpaired after 5,393 s), every other figure equal to R3's; ``rtl`` alone on the same build passed in 208 s; every own check passes
     - +8.3
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 5,042
     - release_1.rst
   * - R4
     - be39d0b, top sign-off and own checks at 42692fb
     - both
     - clean ``make signoff`` stopped by the kernel's kill of the top's detailed routing (out of memory, beside diagnostic runs), finished by a second ``make signoff`` in the same clone; partition SIGNOFF PASS (28 checks, lock judged), top database byte-identical to C1's, top SIGNOFF PASS (29 checks, ``rtl`` passing in 2,807 s); not one uninterrupted run
     - +8.3
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 5,042
     - release_1.rst
   * - R5
     - 8dc5a6f
     - both
     - clean, uninterrupted ``make signoff``: partition SIGNOFF PASS (28 checks, lock judged) and release bars PASS (29); top database byte-identical to C1's and R4's; top SIGNOFF OPEN (28 passed, ``rtl`` open under the tool row, with C1's 323 points); own checks: final layout, flat timing, macro lead, port clocks, exception proofs, scan shift and reset pass with R3's figures; the lane lockstep, stopped by the session's end, passed when run again alone on R5's build; the top's release bars SIGNOFF FAIL (29 passed, ``rtl`` failed with C1's 323 points)
     - +8.3
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 5,042
     - release_1.rst
   * - E1a
     - b0a853f
     - top, ECO 1
     - ECO 1 stage trial on release 1.0's final top: patch of 538 cells, edit and route to 0 markers after a DRT-1231 restart; the stage's own extraction read setup -45.5 ps (new logic on the engine reset's tree root) and hold -12.2 ps
     - -45.5 (stage)
     - 
     - -12.2 (stage)
     - 0
     - not run
     - 
     - eco1_1.rst
   * - E1b
     - 44847aa (the stage as run), frozen except at 40384e9
     - top, ECO 1
     - ECO 1 stage with nearest buffer-tree copies, sizing, SLVT swaps and hold on any endpoint: route to 0 markers, 6 hold buffers; signoff --only equiv, frozen, placement, structure, crossings, slack, routing and clocks pass; the stage's clock check fails (start clocks moved up to 5.7 ps)
     - +2.8
     - 0
     - 4.6 (FF)
     - 0
     - not run
     - 5,104
     - eco1_1.rst
   * - E1c
     - 723b605 (the stage), bdd72bf (route repair)
     - top, ECO 1
     - ECO 1 stage with the start's clock wires held as special nets and the groups cut to their model leaves' load: edit routed to 0 markers; the stage's clock check fails (start registers +7.35 ps at SS, engine copy +7.47 ps); signoff lvs finds 33 shorts (the router does not see a special net's routed wire), so the database is void
     - +7.1 (stage)
     - 
     - 4.9 (FF, stage)
     - 0
     - 33 shorts (lvs)
     - 
     - eco1_1.rst
   * - E1d
     - bfc3b0f
     - top, ECO 1
     - ECO 1 stage with nothing held: edit routed to 0 markers; the stage's clock check fails (start registers +7.70 ps at SS and +5.08 ps at FF, engine copy +7.83 ps); the hold stage stopped with a make error whose log was lost; the stage was retired and ECO 1's patches folded into the sources at defead4
     - 
     - 
     - 
     - 0
     - not run
     - 
     - eco1_1.rst
   * - R6
     - 3554577 (layout), 59561cf (sign-off)
     - both, release 1.1
     - layout (partition from defead4, top from 5ee80ad, top ECO stage again at 3554577), views; first sign-off at 9751ee9 (partition gatesim, top crossings, electrical and levels failed; rtl open); sign-off at 59561cf: top SIGNOFF FAIL, 26 passed, crossings (passing alone at ebb507e) and levels failed, rtl open; partition not ended when recorded
     - +7.9 (top), +3.9 (partition)
     - 0
     - +7.6 (top, FF; +4.9 in shift), +9.4 (partition, FF)
     - 0
     - 0 (router); signoff drc PASS in the first sign-off
     - 5,113 (top)
     - release_1_1.rst
   * - R7
     - f51191d
     - both, release 1.1
     - whole ``make signoff`` from an empty build folder: partition SIGNOFF PASS (28 checks, layout and views byte-identical to release 1.0's); top ECO stage failed (hold -0.4 ps at SS after the swaps, 289 route violations after the router's retry on DRT-1231, macro clock trim stopped at -1.6 ps hold at SS), so no top sign-off; reset-x passes on the partition's final and the top's routed netlist
     - +3.9 (partition); +6.5 (top ECO stage, SS)
     - 0 (partition); -331 (top, global route, flow timing)
     - +9.4 (partition, FF); -0.4 (top ECO stage, SS)
     - 0
     - 0 (partition, router and signoff drc); 289 (top ECO route)
     - 1,530 (partition)
     - release_1_1.rst
   * - R8
     - 7496763
     - both, release 1.1
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS at both levels (28 and 29 checks, rtl passed), own checks exit 0, reset-x PASS on the final netlists
     - +5.3 (top), +3.9 (partition)
     - 0
     - +3.6 (top, SS), +9.4 (partition, FF)
     - 0
     - 0
     - 5,153 (top)
     - release_1_1.rst
