T1: top level placed on a provisional partition view
====================================================

``make place-setebos_lpm PIPE_VIEWS=build/setebos_lpm/provisional`` at the commit that set
``SEED_LANES`` (four lanes in this run), 4 threads, about 9 minutes. The partition view was
a provisional LEF and Liberty of the partition's placed outline with guessed port timing
(90 ps key setup, 110 ps result output delay, 400 ps write setup), so every top figure here
is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis, four lanes
     - 23,651 (4,564 flops)
   * - top cells after synthesis, two lanes
     - 20,824
   * - placed
     - 22,338 cells, 3,315 um2
   * - die
     - 550 x 180 um; four partitions at x 114.9, 224.5, 334.2 and 443.8 um, channels 8.64 um
   * - utilization
     - 72.9% (mostly macros)
   * - setup WNS / TNS at SS, func, capture, bist
     - +98.6 ps / 0
   * - setup WNS, shift
     - +390.5 ps
   * - hold WNS
     - +5.2 ps (ideal clocks)
   * - scan
     - 8 chains of 569 to 570 entries
   * - bumps
     - 44 (22 VDD, 22 VSS) alternating on one 50 um grid

Worst paths by unit (func): partition to ``nhP_*`` ports +98.6 ps (rests on the guessed
output delay), engine state to the seed-lane counters +113.0 ps, engine to store +116.9 ps,
queue to engine +139.4 ps.

The run decided two things. The die is 550 um wide, not about 630, because the partitions
came out at 101 by 150 um; the north strip over the partitions is 22.4 um instead of 12,
because the partitions are shorter than the store column. And four seed lanes put the top
6,600 cells over its planned 17,000, so ``SEED_LANES`` went to 2 (specification, "Derived
sizes").

The shift-mode check failed with 1,120 endpoints reported unconstrained, launched from
behind clock gates whose test enable is held at 1 by case analysis; OpenSTA passes no clock
edge through such a gate. The check is being extended to excuse exactly those.
