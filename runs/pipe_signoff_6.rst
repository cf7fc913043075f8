P8: macro clock lead set on the routed partition
================================================

Flat timing of runs T14 and T17 put the partition's fakeram clock pins 21.9 to 41.7 ps ahead
of the partition's register mean at SS and 21.1 to 40.3 ps at FF, against the plan's 30 to 50.
The tree step (``flow/lpm_pipe/cts_repair.tcl``) aims each macro at 40 ps on placement
estimates at the slow corner, in whole BUFx4 steps, and the routed wires then spread the eight
by 20 ps. Run P7's database with sign-off's parasitics showed the chains' make-up:

.. list-table::
   :header-rows: 1

   * - Macro
     - Chain from ``sram_clock_root`` (all BUFx4 LVT)
     - Lead SS / FF (ps)
   * - ``g_bank[0]``, ``g_first[0]``
     - two delay buffers and the pin buffer, 5 um from the root
     - 39.2 / 40.0, 38.8 / 39.6
   * - ``g_bank[1]``, ``g_first[1]``, ``g_seed[0]``
     - the same, 41 to 86 um from the root
     - 22.3 / 23.7, 30.6 / 31.1, 26.0 / 26.9
   * - ``g_first[2]``, ``g_first[3]``
     - one delay buffer and the pin buffer, 55 and 98 um away
     - 42.1 / 34.1, 32.9 / 25.8
   * - ``g_seed[1]``
     - the same, 149 um away (100 ps of slew at SS at its first buffer)
     - 27.6 / 21.0

The lead scales with the corner as the chain's mix of wire and cell delay does. The register
tree's mean is 221.0 ps at SS and 132.0 ps at FF (a ratio of 1.67); a chain that is mostly a
long wire scales less, so ``g_first[3]`` and ``g_seed[1]`` lose 6 to 7 ps more lead at FF
than at SS. Whole BUFx4 steps in one flavour therefore cannot put every macro inside the
window at both corners, and the LVT/SLVT trial of the last record found six of eight at best.

Fix
---

The sizes differ in how they scale: RVT and the smaller buffers slow down more from FF to SS
than LVT and SLVT do. A step shared by both levels (``flow/lib/macro_clock.tcl``) now tries,
on each macro's chain in the ECO stage's own extraction, every size (BUFx2, BUFx3, BUFx4) and
flavour (R, L, SL) and keeps the option that puts the lead furthest inside 30 to 50 ps at
both corners, with the macro pin's and the chain's inner slews at most 66 ps at SS (the pins
were at 63 ps). The first cell of a chain sits at the end of the long ``sram_clock`` net and
keeps its size unless the chain cannot reach the window otherwise, since resizing it routes
that net again. The hold-recovery stage's routing session routes the resized cells' nets,
and a last session extracts the routed result and chooses the flavours once more (no
routing). The own check ``make macro-lead`` reads flat timing's clock arrivals.

Run P8 is ``make views-lpm_pipe NUM_CORES=4`` on run P5's routed database (as run P7) with
the step of commit 1b5669c (the committed text differs from the run's only in a comment),
then ``make signoff-lpm_pipe NUM_CORES=6`` and ``make check-final-lpm_pipe``. The ECO stage
and the views took 16 minutes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Chain after the step
     - Lead SS / FF (ps), stage's own timing on the routed result
   * - ``g_bank[0]``
     - unchanged
     - 39.1 / 39.9
   * - ``g_bank[1]``
     - BUFx4 SL, BUFx3 L, BUFx4 SL
     - 46.1 / 34.0
   * - ``g_first[0]``
     - BUFx4 L, BUFx4 R, BUFx4 SL
     - 40.7 / 40.3
   * - ``g_first[1]``
     - BUFx4 L, BUFx3 R, BUFx4 SL
     - 42.4 / 37.2
   * - ``g_first[2]``
     - unchanged
     - 41.8 / 33.7
   * - ``g_first[3]``
     - BUFx3 L (first cell resized), BUFx4 L
     - 45.7 / 33.9
   * - ``g_seed[0]``
     - BUFx4 SL, BUFx3 SL, BUFx4 L
     - 43.6 / 35.3
   * - ``g_seed[1]``
     - BUFx3 SL (first cell resized), BUFx4 L
     - 47.9 / 32.1

Five cells changed size, so ``sram_clock`` and eight chain nets were routed again with the
60 joined nets of the hold recovery (16, 3, then 0 violations). The leads after routing were
within 0.3 ps of those chosen before it, and the last session changed no flavour.
``g_seed[1]`` keeps the least room: 2.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P7
     - Run P8
   * - macro clock lead, SS / FF (stage's own timing)
     - 22.3 to 42.1 / 21.0 to 40.0 ps
     - 39.1 to 47.9 / 32.1 to 40.3 ps
   * - hold buffers, SLVT (own check)
     - 9.74%, 9.08%
     - 9.74%, 9.15%
   * - views against run P7's
     - 
     - LEF the same; largest change in a Liberty value 0.36 ps at FF; at SS the earliest
       clock sink (``min_clock_tree_path``) 5.5 ps earlier, since the macros are, and other
       values within 0.4 ps
   * - sign-off setup / hold, SS (ps)
     - +2.6 / +17.0
     - +2.6 / +17.0
   * - sign-off hold, FF (ps)
     - +5.2
     - +5.1
   * - IR drop, VDD / VSS
     - 0.70% / 0.59%
     - 0.71% / 0.61%
   * - power on the workload
     - 56.28 mW
     - 56.28 mW
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 18 of 20; 100% / 100%
     - 29 of 30 / 18 of 20; 100% / 100%
   * - whole sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (the 28th is ``record``, which run P7's call left out)
