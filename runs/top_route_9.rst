T19: the top from synthesis on the final RTL
============================================

The top was synthesized at the content of commit 4d2af7c (the last RTL change) with
``make views-setebos_lpm`` at its pinned eight threads, against run P9's partition views.
Synthesis gave 32,110 cells (28,873 without buffers and ties), against 23,651 before the
shared words, and placement 78% utilization with the partitions (run T8: 76.5%). Global route
had no overflow, and detailed route ended with no violation; synthesis to the routed
database took 60 minutes beside the partition's runs.

The partitions then changed under the top (runs P10 to P12, pipe_signoff_7.rst) without a
change of outline, pins or RTL, so the make was stopped where the top's ECO stage begins,
and the ECO stage and the views were made on the routed database against run P12's views
(``make views-setebos_lpm -o build/setebos_lpm/results/asap7/setebos_lpm/base/1_2_yosys.v``,
which holds the synthesized netlist as it is, so that make does not start the top again from
synthesis for the new partition views).

Partition clocks
----------------

The tree step set each partition's clock chain on placement estimates and run P9's clock
report. On the routed top with run P12's latency, the partitions' port registers came
27.0/23.2 ps (``u_pipe0``) and 19.6/10.0 ps (``u_pipe3``) behind the top's register mean at
SS/FF, which the own check ``make port-clock`` would fail (run T18 already failed it by 3.6
ps). The ECO stage now trims each partition's chain as it trims the store chains, aiming the
port registers' mean at the middle of the window that keeps every one within 20 ps::

   macro clock: u_pipe0 -27.0/-23.2 ps ahead at the slow/fast corner, now 0.7/-1.4 with BUFx12f_ASAP7_75t_SL BUFx3_ASAP7_75t_L ...
   macro clock: u_pipe3 -19.6/-10.0 ps ahead at the slow/fast corner, now -0.3/-0.6 with BUFx12f_ASAP7_75t_SL BUFx3_ASAP7_75t_L ...

After routing the four stood within 3.0 ps (``u_pipe2`` -2.9 ps at SS).

A heavy net
-----------

The first ECO pass left one net over its slew limit: a placement buffer (BUFx10, SLVT)
driving 113 loads, 334.8 ps at SS against 320, all of them within the 80 um repeater span,
so the long-net step placed no repeater. The routing session now splits such a net, giving
its farther half of loads a repeater at their centre (commit eafe493), and the ECO
stage was made again.

The second pass (36 minutes, with the views) put one repeater on that net and gave::

   eco: before slow worst hold 18.0 ps, worst setup -27.2 ps
   eco: before fast worst hold -6.1 ps, worst setup 146.2 ps
   eco: 23 cells swapped
   eco: 4 cells swapped for slew
   eco: after slow worst hold 18.0 ps, worst setup 9.0 ps
   eco: after fast worst hold 5.8 ps, worst setup 138.4 ps
   eco: 8 partition input and clock pins got their buffers and 1 long-net repeaters
   eco: worst min slack at fast 6.0 ps after the trim

The eight buffers are clock buffers beside TAP register clock pins over the slew limit, and
the routing session ended with no violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run T19 with run P12's partitions
   * - Final layout (``make check-final-setebos_lpm``)
     - passes: hold buffers 3.75%, SLVT 5.80%, channels 6.59 and 8.61 um, edges to 10.80 um, chains 782 to 784 flops
   * - Macro clock lead (``make macro-lead``)
     - passes: fakerams 37.9 to 47.6 ps at SS and 33.3 to 43.7 ps at FF, stores 40.5 and 40.3 ps at SS, 39.0 ps at FF
   * - Partition port clocks (``make port-clock``)
     - passes: -6.9 to +1.9 ps at SS and -6.5 to -0.7 ps at FF from the top's register mean
   * - Exception proofs (``make exception-proofs``)
     - passes: 35 checks on the partition, 44 on the top
   * - Flat timing (``make flat-timing``)
     - fails: setup -9.7 ps at SS in func, capture and bist on 18 lookup inputs of ``u_pipe0`` and ``u_pipe3``; pipes 1 and 2 +21.8 and +22.3 ps; hold +6.0 ps at FF; shift met; ``clk_core`` skew 97.2 ps at SS, 51.6 ps at FF

Flat timing first read -11.0 ps. Its reference register for the port budgets then came from
the mean over every register of the flat netlist, the partitions' included, which sign-off,
with the partitions as blocks, never counts; the script now leaves them out (commit 753be0c),
which moved the reference from 487.9 to 486.5 ps and the miss to -9.7 ps. The path of the miss::

   540.0 1026.5 v input external delay
    31.7 1062.2 v hold6449/Y (BUFx2_ASAP7_75t_R)            top, hold buffer of the flow
    23.8 1086.1 v input134/Y (BUFx2_ASAP7_75t_L)            top, port buffer
    29.2 1115.5 v u_pipe0/hold3491/Y (BUFx2_ASAP7_75t_R)    partition, four hold buffers in all
         1219.7 v u_pipe0/address_0[10]$_DFF_P_/D
         1210.0   data required time (capture clock 418.3 ps, derated early)
          -9.7   slack (VIOLATED)

The launch reference is read late and the capture clock early, 5% each on trees of about
450 ps, and the hold buffers that the path keeps hold it at +9.6 ps at FF on pipe 0, so none
can be taken out. Sign-off's timing with the partitions' views passes, and each partition
passes its own 610 ps input budget; the miss stands in ``signoff/pending``.

A slip
------

A ``make chain-map scan-shift reset-x`` started without holding the top's database found the
top's synthesized netlist older than run P12's views and began the top again from synthesis
(17:02). It was stopped during detailed routing, but the top's ``base`` results from
synthesis to global route are now that new run's, on run P12's views; the routed, ECO and
final databases of run T19 were not touched. Sign-off's ``equiv`` check compares run T19's
final netlist with that new synthesized netlist, from the same RTL. The gate-level runs were
then started with ``-o`` on the top's final database.

Sign-off
--------

``signoff run signoff/setebos_lpm.toml -j 8 --record`` after run P12's whole run (60 minutes
beside other work)::

   PASS  slack        84 of 84 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       35 of 35 items passed
   PASS  crossings    15 of 15 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS setebos_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T18 (before the change)
     - Run T19
   * - Setup, worst (SS)
     - +22.0 ps
     - +9.3 ps
   * - Hold, worst (SS / FF)
     - +9.9 / +3.6 ps
     - +18.5 / +6.0 ps
   * - Static IR drop, VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%
   * - Power on the workload (SS)
     - 243.7 mW
     - 248.2 mW
   * - Clock-pin slew at TT
     - 48.6 ps
     - 58.0 ps
   * - Standard-cell area
     - 3,274 um2
     - 5,030 um2
   * - Mutants (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - Coverage (lines, branches)
     - 97.2%, 95.5%
     - 97.4%, 96.1%

The three surviving mutants are equivalent at the top's ports: a one-word range search that
no command makes (every word range is at least two words), a state decode whose value the
preceding state already loaded, and a read register of a seed macro that a write reloads but
no reader takes before the next read reloads it.
