T7 and T8: scan returns, reset hold, grid and the ECO stage
==========================================================

Run T7 is ``make route-setebos_lpm NUM_CORES=8`` from synthesis at commit 1e38d51 in a second
checkout, with the views of run P5 after its ECO. Against run T6 the scan returns from
``u_pipe3`` get planned repeaters every 80 um up the east margin and along the north strip,
and the flow's functional constraints cut hold between the core and fabric clocks at the
registers only, so that the reset pins keep the hold check into the other domain that shift
mode makes. Run T8 is the same at commit ab598d9 with the grid changes below, from
synthesis, then ``make eco-setebos_lpm views-setebos_lpm`` and ``signoff run
signoff/setebos_lpm.toml -j 8 --record``.

Run T7's sign-off (without the ECO fix below) passed ``electrical`` (the repeaters met the
slew limit), ``clocks``, ``exceptions`` and shift-mode hold, and missed setup by 23.1 ps on
ten core paths from ``u_cmd_fifo.read_bin`` into ``u_engine.cmd_prefix``. The ECO stage
found no setup path to mend, because it took the first path that reached an endpoint, and
for these endpoints that was a positive path from the fabric clock. It now takes the worst
path over every clock, and on run T7's database it brought setup from -23.1 to +5.4 ps
with 16 threshold swaps.

Run T6 had left 5.2% of VSS drop on the rail of the first row over ``u_pipe2``: the
partition grid's 0.5 um halo ended the M5 straps short of that rail, 0.54 um from the
partition, so it got no via stack there. Run T8 stops the grid 0.3 um above and below a
partition, and widens M7 to 0.608 um every 2.16 um (from 0.544 um every 2.7 um), which is
as far as the kit's M7 width rules go.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T6
     - Run T8
   * - hold buffers (own check)
     - 5.55%
     - 5.53% (2,491 cells)
   * - flat ``clk_core`` skew, SS / FF
     - 75.5 / 56.1 ps
     - 84.5 / 63.8 ps
   * - ECO stage (flow extraction, functional mode)
     - (not run)
     - 3 swaps; setup +14.2 ps SS, hold +1.5 ps FF
   * - detailed route
     - 0 violations, 33.6 min
     - 0 violations, 35.3 min

The shift-mode hold from ``rst_fabric_n`` to the enable of ``u_core_link.u_read_gate`` is
met in run T7 but not in run T8 (-76.8 ps at FF in the flow's own timing). The path ends on
a clock-gating check, and the resizer's hold repair does not take such endpoints
(the OpenROAD bug report "repair_timing -hold ignores registers sampling clocks" describes the same
gap for endpoints tied to clock pins), so whether it is met depends on the path's own delay.
It needs about 80 ps, more than threshold swaps can give, and the flow has no routing ECO.
After run T8 the clock-tree step got that fix: a chain of buffers in front of every clock
gate's enable that is under the hold margin plus 20 ps at the fast corner. Run on run T8's
database before its repair (``4_1_pre_repair_hold_setup.odb``) it gave the enable of
``u_core_link.u_read_gate`` four buffers and +14.4 ps of hold at the clock-tree step (with
the margin of 10 ps then in use). No routed run has used it yet.

The whole sign-off run of run T8 at commit 79f428a ends in SIGNOFF OPEN: 27 checks pass,
and ``ir`` and ``slack`` stay open on their rows in ``signoff/pending``. Setup is +14.2 ps
at SS in every mode, hold is met in every mode at both corners but for the path below,
power on the workload is 243.7 mW with the four partitions, mutants 27 of 30 and 18 of 20,
coverage 97.2% of lines and 95.5% of branches, and DRC finds nothing judged in the 198 of
990 windows that it ran on. IR drop is 1.68% on each rail at ``u_pipe3`` (run T6: 1.87% and
5.22%). The worst hold path, from the shift-mode report at FF:

.. code-block:: text

    Startpoint: rst_fabric_n (input port clocked by clk_fabric)
    Endpoint: u_core_link.u_read_gate.u_icg
      0.1327 v rst_fabric_n (in)
      0.1533 v input330/Y (BUFx2_ASAP7_75t_L)
      0.1988 v _25452_/Y (AND3x1_ASAP7_75t_SL)
      0.1990 v u_core_link.u_read_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      0.2767 ^ u_core_link.u_read_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
     -0.0762   slack (VIOLATED)

Own checks on the final databases and netlists: the final-layout check passes (hold buffers
5.53%, SLVT 6.78%, channels, chains 507 to 509, lockups, synchronizer ends), and so do the
chip chain map, the scan shift through all eight chip chains and the four-state reset run.
Flat timing misses by -0.6 ps of setup (``key1_handle[7]`` into ``u_pipe1``) and -0.8 ps of
hold (``u_broadcast.g_pipe[3].tap_data[85]`` into ``u_pipe3``) besides the shift path; the
flat skew is 84.5 ps at SS and 63.8 ps at FF.
