T14 and T15: the top on run P7's partition, and the port budgets' reference register
====================================================================================

Why the ECO stage read port hold worse than sign-off
----------------------------------------------------

The SDC's port budgets count from ``at_mean_arrival``: the delay is set against the clock pin
of the one register whose arrival is nearest the registers' mean, chosen when the SDC is read
and with whatever wires the session holds at that moment. The top's ECO stage read the SDC
before it extracted the wires, so it chose a register with no wire parasitics loaded. A probe
on run T13's layout with sign-off's own SPEF, reading the SDC once before and once after the
SPEF (everything else the same):

.. list-table::
   :header-rows: 1

   * - Figure, FF
     - SDC before the SPEF
     - SDC after the SPEF
   * - reference register of ``clk_core``
     - ``u_broadcast.g_pipe[1].tap_data[127]``
     - ``u_engine.search_batch[3]``
   * - registers' mean arrival
     - 312.3 ps
     - 312.3 ps
   * - hold from ``key3_handle[14]`` into ``u_pipe3``
     - -9.24 ps
     - +5.31 ps
   * - hold from ``key0_addr[3]``
     - +4.01 ps
     - +18.56 ps

The first register is clocked 14.5 ps before the mean by the extracted tree, which is the
"13 ps" by which the stage had read the lookup inputs worse than sign-off since run T11.
Register-to-register paths do not depend on the reference and were read alike. Commit 7492630
reads the SDC after the SPEF in both sessions of the top's ECO stage. The flow's stages up to
global route still read the SDC before any wire estimate; that, and global route's clock
estimates (runs/top_route_6.rst), are why port paths move between the flow and sign-off.

The partition's ECO stage reads its SDC before extraction too. Its decisions are taken on
register-to-register paths and scan hops only (the hold-buffer recovery leaves every buffer on
a port path), where the reference plays no part.

Run T14: run T13's layout with run P7's partition
-------------------------------------------------

Run P7 changes no port timing of the partition's views by more than 0.42 ps at FF and
0.76 ps at SS, and keeps its LEF, so run T13's routed top stands as it was. Its GDS had to be
streamed again, since it merges the partition's GDS: the first sign-off against run P7 failed
LVS (``lpm_pipe is not drawn as in its library``). The top's GDS rules now depend on the
partition's GDS (commit 7492630). Run T14 is that stream (``make eco-setebos_lpm`` with the
partition's flow held, 8 s), then ``signoff run signoff/setebos_lpm.toml -j 8 --record``
after run P7's own sign-off: the ``levels`` check takes each partition's power from its own
run, and wants that run to have judged the same GDS.

The whole sign-off of run T14 ends in SIGNOFF PASS with 29 checks passed (32.4 minutes at
``-j 8``), ``levels`` among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T13
     - Run T14
   * - sign-off setup, worst / functional mode at SS (ps)
     - +8.7 / +30.9
     - +8.7 / +30.9
   * - sign-off hold, SS / FF (ps)
     - +3.7 / +3.2
     - +3.7 / +3.2
   * - IR drop, VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%
   * - power on the workload
     - 243.7 mW
     - 243.7 mW
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
     - 27 of 30 / 18 of 20; 97.2% / 95.5%
   * - flat setup at SS, hold at FF (ps)
     - +7.5, +1.8
     - +8.5 (``key0_handle[5]`` into ``u_pipe0``), +1.8 (``key3_handle[14]`` into ``u_pipe3``)
   * - flat ``clk_core`` skew, SS / FF
     - 59.8 / 57.5 ps
     - 60.0 / 57.5 ps

Flat timing (``make flat-timing`` on run T13's signed-off top netlist and SPEF with run P7's
partition netlist and SPEF, 3.7 minutes with two jobs) passes in every mode at both corners.
The final-layout checks' bad inputs (``make check-final-cases``) each still fail on run P7's
and run T13's databases, the hold-buffer case at 11.47%. On run T14's netlists (the top's
views netlist with run P7's partition netlist), the chip chain map, the scan shift through all
eight chip chains (1,459 to 1,465 flops, no mismatch) and the four-state reset run pass
(``make chain-map scan-shift reset-x``, 6.5 minutes).

Macro clock lead
----------------

Flat timing's clock arrivals of run T14 (functional mode) give the macros' lead over the
registers' mean, each macro against its own level's registers:

.. list-table::
   :header-rows: 1

   * - Macros
     - SS
     - FF
   * - partition fakerams (eight a partition, the same in all four)
     - 21.9 to 41.7 ps
     - 21.1 to 40.3 ps
   * - ``u_store.u_link``, ``u_store.u_route``
     - 54.2, 31.5 ps
     - 29.3, 17.4 ps

The plan puts them 30 to 50 ps ahead. In each partition ``g_bank[1]``, ``g_seed[0]`` and
``g_seed[1]`` are under 30 at both corners and ``g_first[3]`` at FF. The partition's tree
step aims at 40 ps on placement estimates in whole BUFx4 steps (29.6 to 48.6 ps at SS after
that step in run P5), and routing spreads the eight by 20 ps. A trial on run P7's database with
sign-off's parasitics, every combination of LVT and SLVT on the shared root and on each
macro's own chain buffers (no routing needed), found six of eight at best inside the window at
both corners. With the root in LVT, ``g_seed[1]`` stays at 27.5 ps at FF, and ``g_first[3]``
reaches 32.0 ps at FF only at 50.6 ps at SS; with it in SLVT, ``g_seed[1]`` reaches 30.0 ps
at FF only at 54.3 ps at SS, and ``g_first[2]`` is 51.1 ps or more at SS. It is not applied. The stores' lead is cell delay, which shrinks by a
factor of about 1.85 from SS to FF, so no chain of cells keeps it within 30 to 50 at both
corners. Both stand in ``signoff/pending``; sign-off's timing, which checks the macros' 50 ps
hold, passes at both levels.
