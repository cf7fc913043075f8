P1: lookup partition placed
===========================

``make place-lpm_pipe`` at commit fad3112, 4 threads, 3.5 minutes from RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at first synthesis
     - 7,493
   * - cells synthesized (current RTL)
     - 7,937, of which 1,906 flops and 2 clock gates
   * - cells placed
     - 8,254 (1,305 um2), 2,091 taps, 8 macros
   * - Vt mix
     - SLVT 10.6%, LVT 36.2%, RVT 53.2%
   * - utilization
     - 52.0% of a 99.9 x 148.77 um core
   * - setup WNS / TNS, func, capture, bist
     - -7.3 ps / -7.3 ps
   * - setup WNS, shift
     - +879 ps
   * - hold WNS, all modes
     - +5.5 ps (ideal clocks)
   * - scan
     - 8 chains of 238 to 239 flops, each ending in a DLLx1 lockup latch

The worst path is ``nh_index[9]`` from its register to the output pin. ASAP7's scan flop has
only an inverted output, which also drives the next scan flop, so an inverter and the port
buffer follow it, and the path misses the 198 ps left inside by 7.3 ps::

   nh_index[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   117.9  117.9 ^
   _07055_/Y (INVx1_ASAP7_75t_R)                      34.9  152.8 v
   output238/Y (BUFx2_ASAP7_75t_L)                    51.5  204.4 v
   nh_index[9] (out)                                   0.9  205.3 v
   output external delay                            -610.0  198.0

The next worst is ``rst_n`` to the result registers at +18 ps: the synchronous reset comes
in 433 ps late and fans out to all 1,906 flops. Internal paths have 241 ps or more (stage 10
tag compare), so no RTL long path was found.

The partition holds about 7,900 cells, not the planned 22,000, so the outline was sized from
the macros and 52% utilization: the width is the north row of four 16.72 um macros with two
16.5 um channels, the smallest that leaves rows of 14 um or more for taps, and the height
follows from the utilization. The specification's planned size was corrected to match.

Not checked in this run: clock tree, hold at FF, routing, IR drop.
