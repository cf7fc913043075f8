T2: top level to the clock tree on the routed partition's views
===============================================================

``make cts-setebos_lpm`` at commit 7839088 with the partition's routed views (SS and FF
Liberty, each written in its own session), 8 threads; synthesis 1.7 minutes, placement
8.5, clock tree about 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS, func, capture, bist
     - +37.2 ps, TNS 0
     - +130.8 ps
   * - hold WNS, func, capture, bist
     - +11.1 ps
     - +9.5 ps
   * - setup / hold WNS, shift
     - +205.9 / +17.2 ps
     - +491.6 / +9.5 ps
   * - ``clk_core`` register arrival, mean and range (3,053 registers)
     - 448 ps, 427 to 481
     - 289 ps, 263 to 324
   * - partition port registers against the top's mean
     - -3.6 to +14.7 ps
     - -5.8 to -18.3 ps
   * - store clock pins ahead of the register mean
     - 37.7 and 51.4 ps
     - 38.8 and 50.4 ps

The timing rows are from the clock-tree pass just before the store macros were moved onto
the track grid; the arrivals are from the current pass.

The clock tree was built as the plan asks. The store and partition clock pins are taken off
the net while the builder works on the registers, and are then fed from the port by their
own drivers. Each partition pin is delayed so that the partition's port registers, whose
insertion delay is read from its SS and FF views, land on the top's mean arrival (R12), and
the stores are set 40 ps ahead of the register mean. The top's insertion delay is about
450 ps at SS, raised to meet the partitions'.

Findings:

- The delay buffers, the top's tree and the partition's own insertion scale differently
  between corners (a delay buffer gives 25 ps at SS and 14 at FF), so a port register
  balanced at SS lands 18 ps early at FF, against the 20 ps the plan allows. One store is
  51.4 ps ahead at SS, 1.4 ps outside 30 to 50.
- In shift, 2,808 endpoints behind clock gates held open by case analysis show as
  unconstrained in OpenSTA. The top's check excuses exactly those, gate by gate, and a bad
  SDC in tests/cases shows it still fails on any other.
- ``scan_in`` was timed against ``clk_core`` and fell into the 833 ps crossing bound
  (-104 ps); every chain starts in the fabric domain, so it is now timed against
  ``clk_fabric``.
- Global route of the previous pass: 0 overflow on M2 to M7, 7.2% of the resources used.
- The store macros' M4 pins sat off the track grid at a core edge of 1.08 um and detailed
  routing stopped (DRT-0255); they now sit at y 1.296 um. The routed top was not finished
  in this session.
- This pass was built with VSS bumps offset by 25 um from the VDD grid. The committed flow
  places VDD and VSS alternately on one 50 um grid (second review, case 3), so the grid of
  this database is not the committed one; no IR drop was taken from it.
