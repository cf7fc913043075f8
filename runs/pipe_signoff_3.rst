P5: partition with the token_table reset
========================================

``make views-lpm_pipe NUM_CORES=4`` from synthesis at commit 1a34735, then the ECO stage,
GDS and views again at cf2377a, and ``signoff run signoff/lpm_pipe.toml -j 4 --record``. The
only RTL change since run P4 is a synchronous reset on ``token_table``, which the four-state
reset simulation of the top asked for (``wr_done`` unknown in the gate netlist). The verdict
is SIGNOFF PASS, with 27 checks passed.

The first sign-off of the re-implemented database missed setup by 1.5 ps at SS on four
lookup input paths (``key_addr[28]`` to ``address_0[28]``), which the flow's own extraction
read at +1.0 ps. Each such path runs through three or four RVT hold buffers, since the input
has no minimum delay. The ECO stage now swaps hold buffers on paths under 5 ps of setup from
RVT to LVT, one at a time, and keeps a swap only while the endpoint keeps 5 ps of hold at FF.
It swapped 17 buffers and kept one as it was. Both flavours share one layout, so the routing
stays as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P4
     - Run P5
   * - setup, SS (sign-off)
     - +0.1 ps
     - +2.6 ps (``key_handle[7]``)
   * - hold, SS / FF (sign-off)
     - +5.1 / +8.4 ps
     - +17.3 / +5.2 ps
   * - IR drop, VDD / VSS
     - 0.70% (VDD)
     - 0.70% / 0.59%
   * - power on the workload
     - 56.25 mW
     - 56.28 mW
   * - cell area
     - 1,484 um2
     - 1,491 um2
   * - hold buffers (own check)
     - 9.51%
     - 10.006% (2,046 cells, 149.2 of 1,491.1 um2; limit under 10%)
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The hold-buffer share of the re-implemented partition is 0.006 points over its limit. The
buffers sit in routed nets, so taking any out needs a routing ECO, which this flow does not
have; the miss stays listed in ``signoff/pending``.

A first sign-off of the ECO database failed LVS, because ``make views-lpm_pipe`` does not
stream the ECO GDS; ``make eco-lpm_pipe`` did, and the run above is on that GDS.
