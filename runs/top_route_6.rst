T9 to T11: bump array, channels and the clock-gate enable
=========================================================

Run T9: where the drop comes from
---------------------------------

Run T8 read 1.68% of static drop on each rail at ``u_pipe3`` against the top's 1.6% share.
signoff's drop analysis draws a partition's current at the middle of each of its M6 supply
pins, and those pins span the partition's width, so the current enters the top's grid along
the partition's centre line. The segment currents in ``ir/VDD.current.csv`` show it: the
largest M6 currents (3 to 3.5 mA) sit at x = 494.154 um, the centre of ``u_pipe3``. With the
array centred on the die, the partition centres lay 10.0, 0.3, 9.4 and 19.2 um from the
nearest bump column, and the drop at each followed that distance:

.. list-table::
   :header-rows: 1

   * - VDD drop (% of 0.63 V)
     - ``u_pipe0``
     - ``u_pipe1``
     - ``u_pipe2``
     - ``u_pipe3``
   * - run T8, sources as built
     - 1.35
     - 1.12
     - 1.23
     - 1.68
   * - sources one strap pitch (6.25 um) east
     - 1.63
     - 1.15
     - 0.94
     - 1.53
   * - sources two strap pitches (12.5 um) east
     - 1.77
     - 1.44
     - 0.92
     - 1.20

Run T9 is ``signoff run --only ir`` on run T8's ECO database with every source point moved
east by one and by two M9 strap pitches (both land on straps of their own net), from scratch
configurations that are not committed. No single shift of the array brings all four under
1.6% with room to spare (about 1.56% at best, by interpolation), because the four centres
spread over 29 um of the 50 um bump pitch with 8.64 um channels.

The fix (commit ee1f060) narrows the channels between partitions to 6.48 um, which brings
the partition pitch to 107.57 um and the spread of the centres to 22.7 um, and places the
array's first column where the partition centre farthest from a column is nearest to one
(x 32.8 um; every centre within 11.35 um). The channel between the east store macro and
``u_pipe0`` stays at 8.64 um. Narrower channels than 6.48 um could miss every M5 strap of the
5.4 um pitch, which their rows' rails need.

Run T10: stopped at global route
--------------------------------

Run T10 started from the floorplan with that change and the clock-gate enable step of commit
a55e332. At the tree step the enable of ``u_core_link.u_read_gate`` was 1.1 ps short of its
30 ps margin and got no buffer, because its setup at the slow corner read -16.6 ps: the
flow's constraints gave ``rst_core_n`` and ``rst_fabric_n`` an input delay counted from the
registers' mean clock arrival (270 to 550 ps after the edge) under the one-period maximum
delay of the reset pins, which sign-off counts from the pin (755 ps to spare in run T8). The
run was stopped at global route. Commit 26e8026 gives the reset inputs minimum input delays
only in the flow, keeps the enable step at the tree step, and adds it again after global
route's repair, where it puts the chain after the input buffer of the port that starts the
worst hold path. On run T10's clock-tree database that step gave the enable three buffers
after the input buffer of ``rst_fabric_n`` and 27.7 ps of hold.

Run T11: the top from synthesis
-------------------------------

Run T11 is ``make route-setebos_lpm NUM_CORES=8`` from synthesis at commit 26e8026 with the
views of run P5 (45.8 minutes to the routed database), then ``make eco-setebos_lpm
views-setebos_lpm`` (6.3 minutes) and ``signoff run signoff/setebos_lpm.toml -j 8 --record``.
Global route had no overflow (8.96% of the resources used) and detailed routing ended with no
violation after 29.1 minutes. With the reset inputs' maximum left to sign-off, the hold repair
of the tree step buffered ``rst_fabric_n``'s paths, and neither the tree step nor global route
found a clock-gate enable under its margin.

Its whole sign-off passed every check but ``ir`` and ``slack``, and those two failed only
because their pending rows had nothing left to excuse. Static drop is 1.46% on VDD and 1.37%
on VSS, both at ``u_pipe3`` (1.42%, 1.15% and 0.94% on VDD at the other three), against the
top's 1.6% share; with the partition's 0.70% the two levels add up to 2.16% of the 2.4%.
Setup is +8.1 ps (shift, ``scan_out[0]``) and +22.7 ps in the functional mode at SS; hold
is +0.5 ps at FF, from ``u_broadcast.g_pipe[3].tap_addr[9]`` into ``u_pipe3``. The
shift-mode path from ``rst_fabric_n`` to ``u_core_link.u_read_gate`` is met.

Flat timing of both final netlists (``make flat-timing``) did not pass: hold misses by up to
6.5 ps at FF on 14 endpoints inside ``u_pipe3``'s write buffer, all from the broadcast taps of
pipe 3, where sign-off reads +0.5 to +6 ps through the partition's Liberty view, and setup
misses by 0.4 ps at SS from ``key0_addr[10]`` into ``u_pipe0``. Flat ``clk_core`` skew is
59.8 ps at SS and 56.8 ps at FF.

The flow's own extraction in the ECO stage read the lookup inputs of ``u_pipe3`` 8.1 ps short
of hold at FF, where sign-off reads +5.5 ps. The cause is the port budgets' reference: global
route's estimates put the core registers' mean clock arrival 29 ps (FF) to 53 ps (SS) later
than extraction does, while the partitions' clock pins, fed by wide buffers, came out the same.
Paths from the ports and the registers into the partitions therefore lose that much hold, and
gain that much setup, between global route and sign-off.

Run T12: hold buffers at the partition inputs
---------------------------------------------

The ECO stage got a second step (``flow/setebos_lpm/eco_hold.tcl``, commit cb83b0c). After
the threshold swaps, one session extracts the wires as sign-off does and, for every partition
input pin that a top register reaches with under 10 ps of hold at FF, puts a BUFx2 (RVT) in
front of the pin, one at a time while the pin keeps 20 ps of setup at SS; a second session
puts the same buffers into a fresh copy, legalizes them with every other cell locked, routes
the changed nets incrementally and fills. Lookup inputs are left alone: their hold is the
ports' budget, and this stage's extraction reads them some 13 ps worse than sign-off does.

Run T12 is ``make eco-setebos_lpm views-setebos_lpm NUM_CORES=8`` at commit cb83b0c on run
T11's routed database (29.2 minutes: 22 pins of ``u_pipe3``'s write port got 23 buffers, two of
them at ``wr_addr[9]``; detailed routing went from 281 violations to none in four passes,
23.7 minutes), then ``signoff run signoff/setebos_lpm.toml -j 8 --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T11
     - Run T12
   * - sign-off setup, worst (ps)
     - +8.1 (shift, ``scan_out[0]``)
     - +8.7 (shift, ``scan_out[0]``)
   * - sign-off hold at FF, worst (ps)
     - +0.5 (``tap_addr[9]`` into ``u_pipe3``)
     - +3.2 (``send_data[76]`` into a tap register)
   * - flat hold at FF (ps)
     - -6.5 on 14 endpoints
     - +3.2
   * - flat setup at SS (ps)
     - -0.4 on one lookup input
     - -1.2 on three lookup inputs into ``u_pipe0``
   * - flat ``clk_core`` skew, SS / FF (ps)
     - 59.8 / 56.8
     - 59.8 / 57.5
   * - hold buffers, SLVT (own check)
     - 
     - 5.73%, 5.77%
   * - static drop VDD / VSS
     - 1.46% / 1.37%
     - 1.46% / 1.37%

Own checks on run T12: the final-layout check passes (channels 6.59 um between partitions and
8.61 um to the store column, chains 507 to 509, lockups, synchronizer ends), and so do the
chip chain map, the scan shift through all eight chip chains (1,459 to 1,465 flops, no
mismatch) and the four-state reset run, each on the final netlists; their bad-input cases
fail as they should. The case that widens a channel had been written for 8.64 um channels and
passed the check on this database; it now moves ``u_pipe2`` 6 um instead of 4.

Flat setup misses by 1.2, 0.6 and 0.2 ps at SS on ``key0_addr[10]``, ``key0_handle[11]`` and
``key0_handle[7]`` into ``u_pipe0`` (sign-off: +22.2 ps and more). The ECO stage's threshold
swaps had taken these three inputs' buffers (``input134``, ``input167``, ``input178``) from
SLVT to LVT and then to RVT for hold at FF: 279 of its 280 hold swaps in runs T11 and T12 are
on lookup input buffers, where its extraction reads hold about 13 ps worse than sign-off does
(``key3_handle[14]``: -8.1 ps there, +6.0 ps in sign-off). The stage should time port paths
as sign-off does before it swaps for them; that is not done yet.

The whole sign-off of run T12 ends in SIGNOFF PASS with 29 checks passed (31.0 minutes at
``-j 8``): slack 84 of 84 items, IR drop 1.46% (VDD) and 1.37% (VSS), power 243.7 mW on the
workload, mutants 27 of 30 and 18 of 20, coverage 97.2% of lines and 95.5% of branches, DRC
with nothing judged in the 198 of 990 windows it ran on, LVS, equivalence, crossings, clocks,
electrical and the gate-level bench on both netlists. Its worst setup path, from the shift
report at SS:

.. code-block:: text

    Startpoint: u_pipe3 (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[0] (output port clocked by clk_core)
                    0.0205    0.0015    5.4008 v u_pipe3/clk_core (lpm_pipe)
     1   18.1906    0.0952    0.2909    5.6917 v u_pipe3/scan_out[0] (lpm_pipe)
     1   10.9081    0.0465    0.1134    5.8051 v scan_return_buffer_0_0/Y (BUFx4_ASAP7_75t_L)
     1    5.7171    0.0259    0.0719    6.4409 v scan_return_buffer_0_7/Y (BUFx4_ASAP7_75t_L)
     1    0.5959    0.0108    0.0308    6.4717 v scan_out_gate_0/Y (AND2x2_ASAP7_75t_L)
     1   10.1204    0.0329    0.0432    6.5148 v scan_out_buffer_0/Y (BUFx4_ASAP7_75t_L)
                                        6.5157   data arrival time
                             -4.0000    6.5244   output external delay
                                        6.5244   data required time
                                        0.0087   slack (MET)

Run T13: port paths left to sign-off
------------------------------------

Commit 2d356bd stops the ECO stage's threshold swaps for hold on paths that start at an input
port. Run T13 is ``make eco-setebos_lpm views-setebos_lpm NUM_CORES=8`` at that commit on run
T11's routed database (28.9 minutes; one swap instead of 176, the same 22 pins buffered,
detailed routing from 281 violations to none), then ``signoff run signoff/setebos_lpm.toml -j 8
--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T12
     - Run T13
   * - sign-off setup, functional mode at SS (ps)
     - +22.2 (``key0_addr[10]``)
     - +30.9 (``key0_handle[5]``)
   * - sign-off hold on the lookup inputs at FF (ps)
     - +6.0 (``key3_handle[14]``)
     - +4.1 (``key3_handle[14]``)
   * - flat setup at SS (ps)
     - -1.2 (three lookup inputs into ``u_pipe0``)
     - +7.5
   * - flat hold at FF (ps)
     - +3.2
     - +1.8 (``key3_handle[14]`` into ``u_pipe3``)
   * - SLVT share (own check)
     - 5.77%
     - 6.27%

Flat timing (``make flat-timing`` on both final netlists and sign-off's SPEF) now passes in
every mode at both corners, and its bad-input case still fails. The final-layout check, the
chip chain map, the scan shift through all eight chip chains and the four-state reset run pass
on run T13's netlists.

The whole sign-off of run T13 ends in SIGNOFF PASS with 29 checks passed (31.3 minutes at
``-j 8``): slack 84 of 84 items (setup +8.7 ps, hold +3.2 ps at FF), IR drop 1.46% (VDD) and
1.37% (VSS), power 243.7 mW, mutants 27 of 30 and 18 of 20, coverage 97.2% and 95.5%.
