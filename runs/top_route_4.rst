T6: top level with per-partition clock roots and the filled grid
================================================================

``make route-setebos_lpm NUM_CORES=8`` from synthesis at commit 44f9453 against the views of
run P5 before its ECO, then the final report, GDS and views, and ``signoff run
signoff/setebos_lpm.toml -j 8 --record`` with the views after the ECO. Against run T5 the
RTL holds ``u_pipe0``'s scan inputs low outside shift with an AND gate each, a buffer drives
each ``scan_out`` port, the grid fills M7 to M9, the clock tree has a root for each
partition, and the hold margin is 10 ps at the tree step and 15 ps at global route.

The first tree attempt with the long leaves split still met 4,574 hold misses and stopped
at the resizer's buffer limit. The worst path showed the cause of the hold buffers of run
T5:

.. code-block:: text

    u_broadcast.g_pipe[3].tap_data[14]  CLK at 286.8 ps (FF), behind u_tap_gate
    u_broadcast.g_pipe[3].tap_valid     CLK at 407.7 ps (FF), behind 40 delay buffers
    slack (VIOLATED)                    -104.4 ps

The tree builder treats clock gates and root buffers as macro sinks and balanced the
registers of the whole strip against the west column's tree with a chain of 40 delay
buffers, while the taps' gated registers came off the macro tree without it. With a root
for each partition and each root delayed as a whole, the same step met 1,403 misses, the
worst -38 ps, and inserted 1,602 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T5
     - Run T6
   * - hold buffers (own check)
     - 12.69% (6,118 cells)
     - 5.55% (2,524 cells)
   * - clock slew at TT
     - 167 ps, 43 pins
     - met
   * - flat ``clk_core`` skew, SS / FF
     - 122.3 / 96.0 ps
     - 75.5 / 56.1 ps
   * - IR drop, VDD / VSS
     - 5.51% / 5.24%
     - 1.87% / 5.22%
   * - ``equiv``, ``rtl``
     - open on ``u_pipe0/scan_in``
     - pass
   * - ``electrical``
     - 1 slew pin, 8 ports without a buffer
     - 2 slew pins (398 and 382 ps)
   * - setup / hold, worst (sign-off)
     - met / -20.3 ps (FF, shift)
     - -1.5 ps (SS, ``key1_addr[21]``) / -49.3 ps (FF, shift)
   * - detailed route
     - 0 violations, 29.5 min
     - 0 violations, 33.6 min

What remained:

- VSS drop of 5.2% sits on the rail of the first row over ``u_pipe2``. The partition grid's
  0.5 um halo ended the M5 straps short of that rail, 0.54 um from the partition, so it got
  no via stack over the partitions and took its supply along 100 um of M1 and M2. VDD at
  ``u_pipe3`` (1.87%) is the grid's own figure.
- Both slew pins are repeaters of the scan return from ``u_pipe3`` to the ``scan_out``
  ports, which the resizer put in the channels between the partitions, so that the wires
  between them went round the partitions.
- The shift hold path from ``rst_fabric_n`` to ``u_core_link.u_read_gate`` was not seen by
  the flow: its input delay is on the fabric clock and the functional mode cuts hold from
  the fabric clock to the core clock.
- ``exceptions`` reported seven clock-crossing exceptions of the functional mode as matching
  no path; the constraint file changed while the run was under way, so this run does not
  tell.

Own checks on the final netlist: the chip chain map, the scan shift through all eight chip
chains (0 mismatches) and the four-state reset simulation pass; ``wr_done`` is now known
after reset, with the partition of run P5.
