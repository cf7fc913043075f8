T20: derates in the partition views, and the top's ECO order
=============================================================

Flat timing of run T19 missed setup by 9.7 ps on 18 lookup inputs of ``u_pipe0`` and
``u_pipe3``, where sign-off of the same top with run P12's partition views had passed. This
record finds the cause in the views, mends it, and tries the top's ECO stage on run T19's
routed database with the mended views. The experiment stops after the ECO's swap session,
and none of it is a signed-off run.

The views ignored the derates
-----------------------------

The view session sources the functional SDC, so the block's 5% derates were loaded, but
``write_timing_model`` leaves them out. Two SS views of run P12 written with and without the
derates were byte for byte the same. The setup and hold values at the partition's inputs
therefore held its own clock tree and input path at nominal delay, while sign-off of the top
derates only the view's delay arcs. For ``key_addr[10]``, the falling setup value was -42.3 ps,
and the same session timed the path at -26.9 ps with the derates (130.9 ps of data, 174.1 ps
of clock, 16.3 ps of setup).

The view session now measures each input's worst setup and hold slack with the derates on
and off and adds the difference, less the change of the input's own arrival (the reference
pin's derate), to that input's values (commit 87cf6fb). Against the views that run T19 read:

.. list-table::
   :header-rows: 1

   * - View
     - Setup values
     - Hold values
   * - ``lpm_pipe`` SS (201 inputs)
     - +12.9 to +25.3 ps
     - +12.2 to +19.6 ps
   * - ``lpm_pipe`` FF
     - +8.0 to +18.2 ps
     - +8.0 to +12.2 ps
   * - ``setebos_lpm`` SS, ``clk_core`` inputs
     - +12.6 to +14.3 ps
     - +12.9 to +14.6 ps

Measuring from the bare clock edge instead, with each input's delay set again, gave the same
values within 0.0003 ps on the partition. The top's ``scan_enable`` moves by 178 ps at SS,
since the functional view times it into every scan flop.

Sign-off's timing of run T19's final database with the new partition views
(``signoff run --only timing``) then read what flat timing had read::

   FAIL  slack        81 of 84 items passed
         fail setup/func/SS: -0.006137 ns (at least 0), key0_addr[10] to u_pipe0/key_addr[10]; 12 of 13566 endpoints miss, by 0.03503 ns in all

Hold stayed at +5.8 ps at FF.

The ECO order
-------------

The top's ECO session swapped threshold flavours on paths under their 5 ps margin and only
then trimmed the store and partition clock chains. On run T19's routed database the trim moved
``u_pipe0``'s port registers from 27.0 ps behind the register mean to 0.7 ps, after the swaps
had timed the lookup inputs against the late clock, so it ended at -6.4 ps::

   macro clock: u_pipe0 -27.0/-23.2 ps ahead at the slow/fast corner, now 0.7/-1.4 with ...
   eco: after slow worst hold 18.0 ps, worst setup -6.4 ps

The chains are now set first (commit 02bdf34). The same session then swapped the lookup
inputs' port buffers from LVT to SLVT and the top's hold buffers in front of them from RVT to
LVT, each kept only while hold at FF through it kept its margin::

   eco: input134 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for max at u_pipe0/key_addr[10], -6.4 to -2.2 ps
   eco: hold6449 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for max at u_pipe0/key_addr[10], -2.2 to 5.6 ps
   eco: 82 cells swapped
   eco: after slow worst setup 5.6 ps
   eco: after fast worst hold 5.8 ps

.. list-table::
   :header-rows: 1

   * - ECO session on run T19's routed database, run P12's new views
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Swaps
   * - chains after the swaps
     - -6.4
     - +5.8
     - 23
   * - chains before the swaps
     - +5.6
     - +5.8
     - 82

Not run: the rest of the ECO stage (hold buffers, routing, the last trim), sign-off and flat
timing of this experiment. Run T19's synthesis to route used run P9's views, so a top built
from synthesis on the new views is the test of both changes; the release run does that.
