T5: top level with buffered test pins and a wider hold margin
============================================================

``make route-setebos_lpm gds-setebos_lpm views-setebos_lpm NUM_CORES=8`` from synthesis at
commit 001ae89, then ``signoff run signoff/setebos_lpm.toml -j 8 --record``. Against run T4
the flow leaves ``scan_enable`` and ``test_mode`` free (``FLOW_TEST_PINS_FREE``), so that
they get buffer trees, false-paths them in the flow alone, repairs the scan outputs against
their shift window, holds a 25 ps hold margin and feeds the store clocks from the west root.

A first attempt with the test pins free and timed at the core period stopped at global
route: repair took 3,485 setup endpoints on the scan-enable tree and the incremental route
ended in ``GRT-0232`` (congestion too high). The flow-only false path from the two pins
fixed that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T4
     - Run T5
   * - scan-enable pins over the slew limit
     - 4,101 (74 ns)
     - 0
   * - slew misses in all (signoff, SS)
     - 4,101
     - 1 (326 ps at ``_31979_/A``, limit 320)
   * - setup, worst over modes (signoff)
     - -44.4 ps (shift ``scan_out``)
     - met (flat: +1.8 ps at SS)
   * - hold, worst over modes (signoff)
     - -17.2 ps SS, -14.9 ps FF (195 endpoints)
     - -20.3 ps FF in shift, 1 endpoint (``rst_fabric_n`` to ``u_core_link.u_read_gate``)
   * - clock slew at TT
     - 226 ps, 45 pins
     - 167 ps, 43 pins
   * - flat ``clk_core`` skew, SS / FF
     - 126.1 / 104.4 ps
     - 122.3 / 96.0 ps
   * - hold buffers (own check)
     - 5.32% of cell area
     - 12.69% (6,118 cells; limit 10%)
   * - detailed route
     - 0 violations, 37.7 min
     - 0 violations, 29.5 min

The hold buffers came at the clock tree, where repair met 4,435 hold misses, most of them
scan hops now that the scan enable is free in the flow, and inserted 5,954 buffers. The
worst was ``u_broadcast.g_pipe[3].tap_data[55]`` to ``tap_valid`` SI, -120.8 ps: the data
registers of a tap hang on the tap's clock gate (270 ps at FF), while ``tap_valid`` sits on a
leaf of the ungated tree that spans the strip (386 ps). The same two leaf nets give the
clock-slew misses and the flat skew above 100 ps.

IR drop fails harder than in run T4 (VDD 5.51%, VSS 5.24%, both at ``u_pipe3``), because
this run counts each partition with the 56.25 mW of its own run, which run T4 could not
read. The top's grid feeds 225 mW of partitions through 0.544 um M7 straps at a 10.8 um
pitch under 1.6 um M8 straps, and that is too thin. The grid needs wider M7 and M8 straps
over the partitions and M9 straps between the bump columns; the bumps stay as they are.

``electrical`` also counts the eight ``scan_out`` ports as driven by logic with no buffer
between (the scan-enable gates), and ``structure`` asked for the pending row of the unread
AHB inputs to be removed, since the new [[allow]] entry now covers them.

A second whole run on the same database at commit a8ecb76, with ``signoff/pending`` brought
to these figures, ended in SIGNOFF OPEN: 24 checks pass (``levels`` now reads run P4's
PASS, and ``record`` matches the recorded figures), and equiv, rtl, ir, slack, clocks and
electrical are open on their pending rows.
