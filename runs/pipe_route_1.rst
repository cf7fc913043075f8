P2: lookup partition routed, hold ECO
=====================================

``make eco-lpm_pipe views-lpm_pipe`` on the routed database of commit 06fa60e, 8 threads,
then ``signoff run signoff/lpm_pipe.toml -j 8``. The ECO stage takes 2 minutes.

The routed partition met every timing and layout check except hold at SS. Three scan hops
from the /24 bank's write-data register into the write buffer missed by 1.3 ps in every mode
that times them (func, capture and shift share the clock tree). Each hop is a bare wire from
one flop's QN to the next flop's SI, and the capturing flop sits behind the write buffer's
clock gate, whose branch arrives about 40 ps after the launching leaf. Sign-off reported::

   g_bank[0].u_sram.wdata_q[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)    1.2  214.9 ^
   g_bank[0].u_sram.wdata_q[112]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    57.4  272.3 v
   u_write_buffer.g_slot[0].data_q[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 0.1  272.3 v
   u_write_buffer.g_slot[0].data_q[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     256.1 ^
   library hold time                                                  9.5  273.6
   slack (VIOLATED)                                                         -1.3

The ECO script (flow/lpm_pipe/eco.tcl) reads the routed database, extracts it with the kit's
rules and the platform's cut resistances as sign-off does, and lists every scan input with
less than 5 ps of hold at SS or FF. It found five. We first put a BUFx2 delay cell at each of
them with ``insert_buffer``, legalized only the new cells and routed incrementally. The
detailed router, started from a fresh session on this database, took every net as new
(286,102 violations after the first pass) and then crashed on connectivity errors in nets
that had not been touched::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 286102 violations.
   Error: checkConnectivity break, net wr_data[92]

The five launching flops were therefore swapped from LVT to RVT (SDFHx1_ASAP7_75t_R). The
two flavours have the same layout apart from the implant, so no cell moves and no wire
changes. A first attempt wrote the database from the extraction session, and the GDS then
lost five short M2 segments (LVS gds/wires), because extraction re-encodes the wires. The
script now applies the swaps to a fresh copy of the routed database and writes that. The
stage runs in the flow variant ``eco``, so the routed database stays as it is and make can
run the stage again from it.

After the ECO the worst hold path is another hop of the same kind at +5.1 ps::

   g_bank[0].u_sram.wdata_q[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    59.3  274.2 v
   u_write_buffer.g_slot[1].data_q[97]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 0.1  274.4 v
   library hold time                                                  9.2  269.2

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Routed
     - After the ECO
   * - setup WNS, func and capture, SS
     - +0.1 ps
     - +0.1 ps
   * - setup WNS, bist, SS
     - +2.8 ps
     - +2.8 ps
   * - hold WNS, func, capture and shift, SS
     - -1.3 ps (3 endpoints, -3.4 ps in all)
     - +5.1 ps
   * - hold WNS, FF
     - +2.5 ps
     - +8.4 ps
   * - cell area
     - 1,484.1 um2
     - 1,484.1 um2
   * - routing violations, LVS
     - 0, clean
     - 0, clean

The worst setup path is ``key_addr[4]`` into its port register with 0.1 ps to spare, so the
partition has no setup margin at SS. The ECO session itself, with both corners loaded, reads
that path at +7.9 ps. The session's hold figures agree with sign-off's at SS (-1.3 ps before,
+5.1 ps after) but not at FF, where it reads +2.5 and +4.4 ps against sign-off's +2.5 and
+8.4 ps.

Not done in this run: delay cells by an incremental route (see above), and flat timing with
the top.
