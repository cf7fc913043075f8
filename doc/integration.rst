Setebos-LPM integration notes
=============================

Setebos-LPM is a hard block of 550 by 170.91 um in ASAP7. It holds four lookup partitions
(``u_pipe0`` to ``u_pipe3``, placed R0 in a row with pipe 0 at the west end), the store
column at the west end with the two 2048x39 store macros, the engine, the AHB-Lite slave and
the TAP, and a north strip with the write broadcast. Signals route on M2 to M7, and M8 and M9
carry only the supply mesh.

The hand-off is release 1.1 (``ID`` 0x4C50_4D02), layout run R6 signed off at commit
59561cf (release record for 1.1); release 1.0 was commit 60dabba, run R3. Where a
figure below names an earlier run (P8, P12, T18, T19 or R3), it has not been measured again
on R6; the release records give their figures.

Pin map
-------

Lookup ports are on the south edge in pipe order, west to east. The top's pin script puts
every ``keyP_*`` and ``nhP_*`` pin on M5 (0.024 by 0.3 um) straight under the partition pin
that it serves, so its port buffer sits in the band of top rows below that partition. The
partition's own pin script keeps the key pins within 30 um left of its middle and the result
pins within 30 um right of it. With the partition origins of the macro placement script, that
gives these spans.

.. table:: South edge (y = 0, M5), x in um

   ====  ==================  ================================  ================================
   Pipe  Partition           ``keyP_valid``, ``keyP_addr``,    ``nhP_valid``, ``nhP_index``,
                             ``keyP_handle``                   ``nhP_handle``
   ====  ==================  ================================  ================================
   0     120.96 to 221.94    141.5 to 171.5                    171.5 to 201.5
   1     228.53 to 329.51    249.0 to 279.0                    279.0 to 309.0
   2     336.10 to 437.08    356.6 to 386.6                    386.6 to 416.6
   3     443.66 to 544.64    464.2 to 494.2                    494.2 to 524.2
   ====  ==================  ================================  ================================

The west edge carries 140 pins on M4 (0.3 by 0.024 um), spread evenly at 1.198 um from
1 um below the north corner to 1 um above the south corner. The TAP and scan pins are at the
north end, near the BIST control and the strip, and the AHB-Lite pins face the slave and the
update queue. Buses run from bit 0 southwards.

.. list-table:: West edge (x = 0, M4), north to south
   :header-rows: 1

   * - Group
     - Ports
     - y (um)
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 168.7 to 163.9
   * - Scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_enable``, ``test_mode``
     - 162.7 to 142.4
   * - Fabric clock, resets
     - ``clk_fabric``, ``rst_fabric_n``, ``rst_core_n``
     - 141.2 to 138.8
   * - AHB-Lite inputs
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr[31:0]``, ``ahb_hwdata[31:0]``
     - 137.6 to 44.1
   * - AHB-Lite outputs
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``, ``ahb_hrdata[31:0]``
     - 42.9 to 2.2

``clk_core`` is the only pin on the north edge, on M5 at x = 332.8 um, centred over the four
partitions where the trunk along the north strip starts. The east edge has no pins. These
positions follow from the scripts and the present outline, and the LEF abstract of the build
is the reference. The chip must route ``clk_core`` to the north edge and keep the lookup buses
in pipe order along the south edge.

Clocks and modes
----------------

==============  ===========================  =======================  ============================================
Clock           Functional, capture, BIST    Shift                    Domain
==============  ===========================  =======================  ============================================
``clk_core``    1.2 GHz (833 ps)             100 MHz, scan clock      pipes, queue read side, store, engine, BIST
``clk_fabric``  500 MHz (2 ns)               100 MHz, same clock      AHB-Lite slave, queue write side
``tck``         25 MHz (40 ns), may stop     25 MHz                   TAP and its data registers
==============  ===========================  =======================  ============================================

The three clocks are asynchronous in functional and BIST use, and the block has no clock mux
or divider. Every crossing goes through a two-flop synchronizer, and the constraints bound it
at one core period without a hold check. The modes are set from the pins:

- functional and BIST: ``test_mode`` = 0, ``scan_enable`` = 0;
- scan shift: ``test_mode`` = 1, ``scan_enable`` = 1;
- at-speed capture: ``test_mode`` = 1, ``scan_enable`` = 0.

In shift the chip's clock controller must drive ``clk_core`` and ``clk_fabric`` from one
100 MHz scan clock, aligned at the pins. The shift constraints time the two as one
synchronous pair, so the hops through the lockup latches between fabric and core segments
are checked for setup and hold. They assume no offset between the two pins beyond the 25 ps
setup and 8 ps hold uncertainty. A larger offset at the chip needs a new shift-mode check.
``tck`` stays at 25 MHz in shift, since the TAP is not scanned.

In capture the controller gives at-speed pulses, 833 ps on ``clk_core`` and 2 ns on
``clk_fabric``, with ``rst_core_n`` and ``rst_fabric_n`` held high throughout. The capture
constraints keep the crossings between the two clocks asynchronous, as in functional mode, so
a capture that launches in one domain and captures in the other is not timed.

Skew of ``clk_core`` across the hierarchy is 60.1 ps at SS and 48.1 ps at FF (run T18, flat).
The partitions' port registers are clocked within -11.2 to +2.4 ps of the top's mean register
arrival at SS and -3.9 to +0.5 ps at FF (run T18, clock-tree stage).

Resets
------

``rst_core_n``, ``rst_fabric_n`` and ``trst_n`` are active low and asynchronous. Each has a
synchronizer in every domain that it clears, with assertion at once and release through two
flip-flops. The logic behind them uses synchronous reset. In ``test_mode`` the core and fabric
reset pins bypass the synchronizers, so in shift the tester drives them in step with the scan
clock.

Each of the three resets must be held low for at least 10 ns, ``rst_core_n`` and
``rst_fabric_n`` with ``clk_core`` and ``clk_fabric`` running, ``trst_n`` also with ``tck``
stopped. The 10 ns gives both ends of every core and fabric crossing at least two
``clk_fabric`` edges in reset. After power-up we expect the chip to do the following:

#. Start ``clk_core`` and ``clk_fabric`` and hold all three resets low for at least 10 ns.
   The specification sets no order for the releases, and the four-state reset run releases
   them together.
#. After ``rst_core_n`` rises, each pipe zeros its eight macros in 256 cycles and the top
   zeros both store macros in 2,048 cycles (1.7 us). Keys give no result during the pipe's
   clear, and from then on every lookup returns next hop 0.
#. Software polls ``STATUS.CORE_READY``, which is set once the top's clear is done and lags
   the core by up to three ``clk_fabric`` cycles. Commands are answered with ERROR before it.
#. Software loads the routes through ``CMD_OP``.

Each reset alone:

- ``rst_core_n`` flushes the pipes, aborts the engine without a result, empties the update
  queue from both sides, drops a pending store read, ends BIST and then runs the same clear
  as after power-up. The routes must be loaded again.
- ``rst_fabric_n`` clears every AHB register and the update queue from both sides. The engine
  finishes the command it holds and drops the result. Lookups and tables are unaffected.
- ``trst_n`` puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and the BIST enable
  at 0. An active BIST ends, and the core runs its clear. With ``trst_n`` low and ``tck``
  stopped the TAP stays there, so we hold ``trst_n`` low whenever the TAP is not in use.

Port budgets and timing views
-----------------------------

.. table:: Maximum port delays outside the block (ps, minimum 0 on every port)

   ======================================================  ==========  ======  ==============
   Ports                                                   Func,       Shift   Clock
                                                           capture,
                                                           BIST
   ======================================================  ==========  ======  ==============
   ``key*`` in, ``nh*`` out                                540         4,000   ``clk_core``
   ``ahb_*``                                               900         4,000   ``clk_fabric``
   ``scan_in[7:0]``                                        800         4,000   ``clk_fabric``
   ``scan_enable``, ``scan_out[7:0]``                      none        4,000   ``clk_core``
   ``tms``, ``tdi``, ``tdo``                               16,000      16,000  ``tck``
   ======================================================  ==========  ======  ==============

The scan and TAP pins take 40% of their clock's period. ``scan_in`` is timed against
``clk_fabric`` because every chain starts with the fabric flops of its top segment.
``scan_enable`` is timed only in shift, where the constraints leave it free, to the SE pin of
every scan flop, the test enable of every clock gate, the partitions and the gates at
``scan_out`` and at ``u_pipe0``'s scan inputs. The other modes hold it at 0, so it has no
at-speed budget and ``scan_out`` stays 0 in them. The chip must leave dead cycles around
each capture instead (see "Scan"). ``test_mode`` is held constant in every mode and has no
budget, so it must be set before the first clock edge of a mode and kept until the last.

The reset pins carry a one-period bound of 833 ps from the pin in functional and BIST modes,
and in shift they are timed like the scan pins against their own clock. ``trst_n`` has no
hold relation to any clock.

Each delay counts from the mean clock arrival at the block's own registers, not from the
clock pin. The SDC views take that mean with ``at_mean_arrival`` from the ``sdc.tcl`` of the
installed sign-off command, which the chip's timing session must source as well. The mean is
taken when the SDC is read, from the wires that the session holds then, so the SDC must be
read after the parasitics, as sign-off does. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 10 fF in every view.

The Liberty views are written from the final database with propagated clocks, so their arcs
carry the block's insertion delay. Each corner is written in its own session with only that
corner loaded, because with both loaded the timing model gives every view the slow corner's
clock-to-output and hides hold misses. The views take the functional constraints with the
test pins free, so they keep the scan arcs that the chip times in shift and capture. They are
written without a driving cell on the inputs, since the chip drives the pins with its own
cells. The slow session extracts once and writes the SPEF, the LEF abstract and the netlist,
and the fast session reads the same SPEF.

The timing model leaves out the SDC's derates, so each view's setup and hold values at the
inputs would hold the block's own clock tree and input paths at nominal delay. The view
session therefore measures every input's worst setup and hold slack with the 5% derates on
and off, and adds the difference, less the change at the input itself, to that input's
values. On the partition this adds 12.9 to 25.3 ps at SS and 8.0 to 18.2 ps at FF. The
delay arcs from the clock to the outputs stay as the timing model writes them, since the
chip's derate applies to them as to any cell.

Inside the block the lookup budget leaves 268 ps between the port and the partition register.
The partition is signed off against 610 ps outside on ``key_*`` and ``nh_*``, and against
433 ps on the broadcast, BIST and ``rst_n`` ports that face the tap registers on the north
strip (Partition budgets, "Lookup ports" and "Write, BIST and reset ports").

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V at SS. The grid is built as
follows:

- each partition's grid ends on M6, where its supply pins are;
- the top's M7 straps (0.608 um every 2.16 um, vertical) pick up the partitions' M6 pins;
- M8 straps (2.0 um, 6.0 um pair pitch, horizontal) and M9 straps (2.0 um, 6.25 um pair
  pitch, vertical) form the mesh that the bumps feed, with a pair of M9 straps centred on
  each bump column;
- the store macros take their supply on M4 from the top's M5 straps.

The bumps alternate ``VDD`` and ``VSS`` on one 50 um grid with 20 um pads, 44 in all and 22 a
rail. The 11 columns stand at x = 32.8 + 50k um, where the partition centre farthest from a
column is nearest to one (11.35 um). The four rows stand at y = 10.455, 60.455, 110.455 and
160.455 um. A bump is ``VDD`` where the sum of its column and row numbers is even, counting
from 0 at the south-west, and ``VSS`` otherwise. Sign-off models each pad as five points on
each of the three M9 straps of its rail under it. The chip's bump array must land on these
sites, since the drop figures below rest on them.

The workload is all four pipes looking up on 127 of every 128 cycles while the engine
rebuilds, with 3 mW counted for each SRAM. The requirements' 3% at 1.25 times the workload
power is 2.4% at the workload power, since drop is linear in current. It is shared as 1.6%
for the top and 0.8% for a partition.

.. table:: Static drop and power at SS on the workload

   ===============================  =====  ======================================  ====
   Figure                           Limit  Measured                                Run
   ===============================  =====  ======================================  ====
   Drop in a partition, VDD / VSS   0.8%   0.680% / 0.668%                         R7
   Drop in the top, VDD / VSS       1.6%   1.461% / 1.371%, worst at ``u_pipe3``   R8
   Power of a partition                    56.44 mW                                R7
   Power of the block                      248.42 mW                               R8
   ===============================  =====  ======================================  ====

R7 and R8 are whole ``make signoff`` runs (release record for 1.1); the partition's layout is the same in both. The two levels add up to 2.14% of the 2.4%. The block's 248.4 mW is about 0.39 A at 0.63 V,
or about 18 mA a bump, and 1.25 times the workload is about 0.49 A. These power and drop
figures are estimates, since the SRAMs are counted at 3 mW each and their views are typical
only.

Scan
----

The block has eight chip chains. Chain *i* runs from ``scan_in[i]`` through top segment *i*,
then chain *i* of ``u_pipe0`` to ``u_pipe3`` in turn, and back along the north strip to
``scan_out[i]``. Both ends are gated by ``scan_enable``, so ``scan_out`` is 0 while it is low.
Chains are stitched by placement and balanced within 5% of their level's mean. In runs P8
and T18 a partition chain holds 238 to 239 flops, a top segment 507 to 509 and a chip chain
1,459 to 1,465, so one load takes about 1,465 shift cycles (14.7 us at 100 MHz).

Lockup latches stand at the end of every partition chain, where a top segment passes from the
fabric domain to the core domain, and before a segment leaves the top. They open on the low
phase of the clock. ``scan_out[i]`` therefore changes after the falling edge of the scan clock,
and the shift constraints require it 4 ns before the next rising edge.

``scan_enable`` is also the test enable of every clock gate. The TAP and the reset
synchronizers are not scanned, and no chain ends on a synchronizer's first stage. The
procedure is as follows:

- shift: ``test_mode`` = 1, ``scan_enable`` = 1, the 100 MHz scan clock on ``clk_core`` and
  ``clk_fabric``, ``rst_core_n`` and ``rst_fabric_n`` high, ``trst_n`` low, as in the
  gate-level scan shift run;
- capture: ``scan_enable`` = 0 with ``test_mode`` held at 1, at-speed pulses as described under
  "Clocks and modes", and the two resets held high;
- unload while the next pattern shifts in.

``scan_enable`` is timed only against the 100 MHz scan clock, with 4 ns outside the block, so
each change of it needs a dead cycle on both clocks. After the last shift edge the clocks
stop, ``scan_enable`` falls within 4 ns of that edge, and the first capture pulse comes no
sooner than 10 ns after it. After the last capture pulse the clocks stop again,
``scan_enable`` rises within 4 ns of that pulse, and the first shift edge comes no sooner than
10 ns after it. As for every port, the 4 ns count from the mean clock arrival at the block's
registers, and ``scan_enable`` must not change before that arrival.

The chain map comes from ``make chain-map``, which reads the top and partition netlists with
the placement-stitch maps and writes ``build/gatesim/chip_chains.map`` (every flop in chain
order), ``chip_chains.rst`` and ``chip_chains.txt`` (the lengths). By default it takes the top
netlist from the global-route database. For the hand-off it must be run on the final
netlists, with ``GATESIM_TOP_NETLIST=build/setebos_lpm/views/setebos_lpm.v`` (or
``GATESIM_TOP_ODB`` set to the ECO database), as in run T14. ``make scan-shift``
then shifts every chip chain in a gate-level simulation of both final netlists.

BIST through the TAP
--------------------

March C- runs on all 34 SRAMs at once: one engine in each pipe for its eight macros
(2,560 cycles) and one at the top for the two store macros (20,480 cycles). At 1.2 GHz the
run is set by the top engine and takes about 17.1 us, or about 430 ``tck`` cycles at 25 MHz.
BIST mode needs ``test_mode`` = 0, ``scan_enable`` = 0, both functional clocks running and
the core out of reset. The TAP shifts least significant bit first. From Run-Test/Idle an
instruction scan takes 10 ``tck`` cycles and a data scan of *n* bits takes *n* + 5.

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high, then go to
   Run-Test/Idle.
#. Load ``BIST_CTRL`` (``4'b1000``) and shift in 1. BIST starts on the rising edge of the
   enable as the core sees it after its synchronizer. An enable that was high when a core
   reset ended starts nothing, so it must be written 0 first.
#. Load ``BIST_STATUS`` (``4'b1001``) and poll with 1-bit data scans until bit 0 (done) reads
   1. Test-Logic-Reset clears the enable and ends BIST, so the TAP must not pass through it.
#. Scan ``BIST_STATUS`` in full (35 bits). It captures all zeros until the synchronized done
   is set, and from then on the fail bits are stable.
#. Load ``BIST_CTRL`` and shift in 0. The core leaves BIST and runs the 2,048-cycle clear.
   Leaving BIST also clears done, so ``BIST_STATUS`` must be read before this step.
#. Wait for ``STATUS.CORE_READY`` and load the routes again.

A pass reads ``35'h1``. A set bit names the failing macro:

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bit
     - Macro
   * - 1
     - store route macro (``u_store.u_route``)
   * - 2
     - store link macro (``u_store.u_link``)
   * - 3 + 8P + M
     - pipe P, macro M: 0 to 3 first-stage (``g_first[M]``), 4 and 5 seed (``g_seed[M-4]``),
       6 the /24 bank (``g_bank[0]``), 7 the /32 bank (``g_bank[1]``)

For example, bit 22 is pipe 2's first-stage macro 3. The bench run ``march_faults`` plants
faults in the SRAM models and reads these bits back. Sign-off's gate-level runs pass BIST on
both levels' synthesized and final netlists, with and without planted faults (runs P8 and
T18).

Route loading
-------------

Commands accept prefix lengths 0 to 12, 24 and 32, and other lengths are rejected with
``BAD_LENGTH``. The chip's software therefore expands a /20 into 16 /24 routes and likewise
for the other lengths. Every expanded route takes a store entry and a leaf. Core reset and
BIST clear the store and tables, and software loads them again afterwards.

Hand-off views
--------------

``make views-lpm_pipe`` builds the partition's views and ``make views-setebos_lpm`` the top's,
each from its ECO database. The top's views need the partition's, and its GDS contains the
partitions' layout. The flow repeats a database exactly only at a fixed thread count, so we
build with the runs' counts (``NUM_CORES=4`` for the partition, 8 for the top).

.. list-table::
   :header-rows: 1

   * - View
     - Partition (``make views-lpm_pipe``)
     - Top (``make views-setebos_lpm``)
   * - GDS
     - ``build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds``
     - ``build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.gds``
   * - LEF abstract
     - ``build/lpm_pipe/views/lpm_pipe.lef``
     - ``build/setebos_lpm/views/setebos_lpm.lef``
   * - Liberty
     - ``lpm_pipe_SS.lib``, ``lpm_pipe_FF.lib`` (and ``lpm_pipe_TT.lib`` for the top's power
       run) in ``build/lpm_pipe/views/``
     - ``setebos_lpm_SS.lib``, ``setebos_lpm_FF.lib`` in ``build/setebos_lpm/views/``
   * - Netlist
     - ``build/lpm_pipe/views/lpm_pipe.v``
     - ``build/setebos_lpm/views/setebos_lpm.v``
   * - SPEF
     - ``build/lpm_pipe/views/lpm_pipe.spef``
     - ``build/setebos_lpm/views/setebos_lpm.spef``
   * - SDC, one a mode
     - ``lpm_pipe_func.sdc``, ``_shift``, ``_capture``, ``_bist`` in ``build/lpm_pipe/views/``
     - ``setebos_lpm_func.sdc``, ``_shift``, ``_capture``, ``_bist`` in
       ``build/setebos_lpm/views/``

The SDC views are copies of the sign-off constraints. The chain map is built by ``make
chain-map`` as described under "Scan", and the TAP instructions are listed in the interface
note, "TAP".

Known limits
------------

- The buckets stay below the 80% fill that the requirements expect. In the reference model a
  random route set fills a 16-word range to 59% and a 32-word range to 49 to 50% (99% of
  sets), while aligned runs and consecutive or strided hosts fill every size. Under live
  updates the specified design holds 43 to 66% of the leaf slots for random mixed tables.
  The capacity note quotes about 1,000 mixed /24 and /32 routes for random tables of 32 to
  256 groups and about 1,350 for 512 small groups (Bucket fill and route capacity, "Where
  the fill is lost"). The store holds 2,048 routes.
- These figures are for the shared-word scheme, with all 512 groups live and free words
  joined (specification, "Tables" and "Joining free words"), and come from the model. The
  RTL, the bench and the layouts carry the same scheme.
- Every figure on a path that starts or ends at an SRAM, the macro clock leads, and the SRAM
  share of power and drop rest on the typical-only fakeram views or the counted 3 mW, and are
  estimates. The views carry a 10% derate in place of 5%.
- Sign-off's DRC runs the kit's deck on 198 of the top's 990 windows, so most of the top's
  layout has not been checked for DRC.
- Margins are thin: flat timing's worst hold is +8.0 ps at FF in the functional modes (+4.9 ps
  in shift) and its worst setup +7.9 ps at SS (run R6). The clock tree reaches the top's registers
  about 475 ps after the clock port at SS, and the 5% derate on that depth takes most of the
  lookup inputs' window.
- The macro clock chains are set in the ECO stages on the routed databases. Every fakeram
  leads its partition's registers by 33.4 to 47.4 ps, and the store macros by 39.1 to 41.1 ps
  (run R6).
- In capture, paths between the core and fabric domains are not timed at speed, and we have
  not yet written a rule for pattern generation on them.
- Release 1.1 is signed off at both levels in one whole ``make signoff`` (run R8, commit
  7496763): SIGNOFF PASS for the partition and the top, and every own check passed. signoff's
  ``rtl`` check on the top passed in R8 but failed in run R6's whole sign-offs with no cause
  found, so our gate-level lockstep simulation of the RTL and the final netlist
  (``make lane-lockstep``) stays among the own checks.
- Every held register of the rebuild engine has a reset, and the four-state reset simulation
  passes on the final netlists of both levels of run R8.
