P9 to P12: the partition on the final RTL
=========================================

The shared words change ``lpm_pipe`` only at stage 7 and 10 (slot enables), so the partition
was rebuilt from synthesis on the final RTL with ``make views-lpm_pipe`` at its pinned four
threads, and its misses were mended at their cause in the flow, each run starting from the
stage whose inputs changed.

Run P9: synthesis to views
--------------------------

Synthesis at the content of commit 4d2af7c (the last RTL change; the flow of afb11ee), 36
minutes to the views. Global route had no overflow and detailed route ended with no
violation. ``signoff run`` failed three checks::

   FAIL  slack        70 of 72 items passed
         fail setup/func/SS: -0.000431 ns, key_handle[13] to handle_0[13]$_DFF_P_/D
   FAIL  electrical   13 of 25 items passed
         fail slew/func/FF: 41 pins over; worst candidate_24[31][4]$_DFF_P_/SE 0.3516 ns (at most 0.32)
   FAIL  clocks       17 of 20 items passed
         fail slew/func/TT: 64.662 ps (at most 60), u_write_buffer.g_slot[0].table_q[0]$_DFF_P_/CLK

Its mutants check passed, but the two mutants on the second seed macro's write select still
survived: the partition's bench list lacked the new ``groups`` and ``shared`` runs.

- Setup: the ECO stage read the SDC before its extraction, so its port budgets counted from
  another reference register than sign-off's, and it saw 5 ps of setup where sign-off saw
  -0.43 ps. Every ECO session now reads the SDC after the wires (commit ddad4c9).
- Scan enable slew: a BUFx12f drove 16 buffers, one of them a BUFx24 with 99 SE pins in a
  10 by 20 um patch. The leaf's slew follows its input, so a faster flavour of the BUFx24
  took 351.6 ps only to 350.1 ps (run P10).
- Clock slew: a leaf buffer of the write buffer's gated clock drove eight pins spread over
  the 40 um cluster diameter.

Runs P10 to P12
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change (commit)
     - Starts from
     - Result
   * - P10
     - ECO sessions read the SDC after the wires; slew swaps (ddad4c9)
     - ECO stage
     - setup +5.2 ps in the stage's own timing; scan enable leaf unchanged (350.1 ps), clock leaf unchanged (64.66 ps at TT by the same STA as sign-off's)
   * - P11
     - leaf clusters of 30 um, 40% slew margin at global route (d862d22)
     - clock tree
     - clock leaf 52.45 ps at TT; every fakeram clock pin inside 30 to 50 ps at both corners (``g_seed[1]`` 41.5/29.3 ps in P9); scan enable leaf 378 ps at FF
   * - P12
     - fanout of 24 at global route (2f6d823)
     - global route
     - 265 buffers in 123 nets at global route; no pin within 5% of its slew limit in the ECO stage; setup +4.7 ps, hold +13.5 ps at SS and +9.4 ps at FF in the stage's own timing

Even with 40% of slew margin at global route the scan enable's leaf came out 18% over the
limit once extracted, so a larger margin is no cure; a bound on fanout splits such a net
whatever its estimate. The 30 um clusters gave the clock tree 12 ps of slew
margin at TT.

Sign-off of run P12
-------------------

``signoff run signoff/lpm_pipe.toml -j 6 --record`` on run P12 (42 minutes beside the top's
ECO stage)::

   PASS  slack        72 of 72 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P8 (before the change)
     - Run P12
   * - Setup, worst (SS)
     - +2.6 ps
     - +3.9 ps
   * - Hold, worst (SS / FF)
     - +17.0 / +5.1 ps
     - +13.5 / +9.4 ps
   * - Static IR drop
     - 0.71%
     - 0.68%
   * - Power on the workload (SS)
     - 56.28 mW
     - 56.42 mW
   * - Standard-cell area
     - 1,487 um2
     - 1,530 um2
   * - Utilization (own check)
     - 53.4%
     - 53.65%
   * - Hold buffers, SLVT (own check)
     - 9.74%, 9.15%
     - 9.68%, 7.01%
   * - Scan chains
     - 238 to 239 flops
     - 241 to 242 flops
   * - Mutants (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%

With ``groups`` and ``shared`` in the partition's bench list, the mutant that inverts the
second seed macro's select bit in its write enable is caught from the top. The other one on
that write enable (the table compare stuck at 1) and the March engine's ``expect_pipe``
reset stuck off survive, and both are equivalent at the top's ports: only seed and bank
tokens reach stage 3, and every bank write that the engine sends has address bit 8 at 0, so
the stuck compare changes nothing; ``expect_pipe`` is cleared on every start and shifts from
reset state, so it holds the true value whenever a check reads it. An instrumented copy of
the RTL saw neither condition in any bench run.

Not run here: flat timing and the macro-lead, port-clock and gate-level own checks, which
need the top (top_route_9.rst).
