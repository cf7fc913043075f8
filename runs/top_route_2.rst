T4: top level with a lower die and a west clock root, routed and signed off once
===============================================================================

``make gds-setebos_lpm NUM_CORES=8`` from synthesis at commit 596f106, on the partition's
ECO views, then ``signoff run signoff/setebos_lpm.toml -j 8`` on the result (a whole run, 8
threads). The run decided three things: the floorplan, the clock tree's structure and what
the top flow must still do for the test pins.

Floorplan
---------

Our final-layout check found the north strip 23.94 um wide against the 12 um channel limit:
the die was 180 um high for the store column, while the partitions are 149.58 um. The die is
now 550 by 170.91 um, the least that holds the store macros with their 1 um halos (625
rows), and the partition row stands as high as keeps the north strip within 12 um.

.. list-table::
   :header-rows: 1

   * - Gap
     - Run T3
     - Run T4
   * - north strip (partition to die edge)
     - 23.94 um
     - 10.53 um
   * - south band
     - 6.48 um
     - 10.80 um
   * - channels between partitions, store to ``u_pipe0``
     - 8.75, 8.61 um
     - 8.75, 8.61 um

Clock tree
----------

The first global route of this floorplan started hold repair at -167.6 ps on 710 endpoints
(``u_core_link.store_link[22]``). At the clock-tree stage the top's registers spread from
410 to 457 ps at SS; with global-route parasitics ``u_core_link`` came at 504 to 656 ps. The
path showed why::

    51.5    9.6   17.1  227.8 ^ max_length3653/Y (BUFx12f_ASAP7_75t_SL)
     1.2   18.0  226.4  454.2 ^ u_core_link.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

The builder had put its level-4 buffers in the channel between ``u_pipe0`` and ``u_pipe1``
and joined them to the west column across ``u_pipe0``. Nine clock nets crossed the
partition, and the router took them round its south edge, 102 um of it on M2, although the
clock layers are M4 to M7. Limiting clock nets to M5 to M7 changed nothing.

The west column's 2,118 clock sinks now hang on a root buffer of their own at the head of the
channel west of ``u_pipe0`` (``flow/setebos_lpm/cts_prepare.tcl``), and no clock net crosses
a partition. Global-route arrivals then lie about 33 ps after the placement estimate across
the board, and hold repair at global route began at -32.9 ps on 257 endpoints (335 buffers).

Routing
-------

Detailed routing on 8 threads took 37.7 minutes (48.9 for the stage) and ended clean::

    [INFO DRT-0199]   Number of violations = 8315.   (pass 0)
    [INFO DRT-0199]   Number of violations = 867.
    [INFO DRT-0199]   Number of violations = 577.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 0.

202,790 um of wire and 240,335 vias.

Sign-off
--------

The whole run passed lock, placement, size, grid, design, crossings, parasitics, corners,
sdc, constrained, exceptions, power, lvs, macros, routing, bench, coverage and gatesim. It
failed:

- ``electrical``: 4,101 scan-enable pins at 74 ns of slew. The top flow held ``scan_enable``
  and ``test_mode`` constant, so they never got a buffer tree.
- ``slack``: hold -17.2 ps at SS (``u_broadcast.send_addr[7]`` to the pipe 0 tap, 2
  endpoints) and -14.9 ps at FF (``key0_handle[9]`` into ``u_pipe0``, 195 endpoints); shift
  output setup -44.4 ps at SS from ``u_pipe3/scan_out[0]`` to ``scan_out[0]``, which the
  chain's last lockup latch launches on the falling edge.
- ``clocks``: clock slew at TT up to 226 ps (limit 60) on 45 registers, the pipe taps of the
  north strip on two long leaf nets.
- ``ir``: VSS drop 3.35% (limit 1.6%) at (392.1, 160.9), in the north strip, and VDD 1.49%
  there. The strip's rows now have 9.45 um and get their supply through the M7 straps alone.
- ``structure``: 28 AHB-Lite inputs that the slave does not read were not listed.
- ``equiv`` and ``rtl``: ``u_pipe0/scan_in[7:0]``, which the stitching takes from the top's
  chain segment, differ from the RTL, where they come from the ``scan_in`` port; ``rtl`` also
  left the seed lanes' ``offset`` registers undecided with that difference in view.

Our own checks on this database: the final-layout targets all pass (hold buffers 5.32% of
cell area, SLVT 5.78%, channels 8.75 um, edges 10.80 um, chains 507 to 509 flops); the scan
shift simulation passes on all eight chip chains (1,459 to 1,465 flops); the four-state reset
simulation finds every top output known and the partitions' ``wr_done`` unknown. Flat timing
gives setup +4.0 ps at SS, hold -17.2 ps at SS and -13.2 ps at FF (190 endpoints), shift
setup -37.0 ps, and ``clk_core`` skew 126.1 ps at SS and 104.4 ps at FF (limit 100).
