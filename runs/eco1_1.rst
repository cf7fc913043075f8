ECO 1 stage trials
==================

These runs brought up the ECO 1 stage (specification, "ECO 1: table occupancy", "Stage") on
release 1.0's final top database, in a working copy of the repository. The start database
came from release run R4, whose top final database has the SHA-256 of C1's (924092ca...),
and whose partition views and GDS equal release run R3's. The stage ran at 8 threads.

The patch
---------

``scripts/eco_patch.py`` compared the start's netlist with the patched synthesis (ID
0x4C50_4D02) in 37 to 49 s and 440 MB:

=====================================  ======================================================
Endpoints compared                     7,561 (7,643 in the final check, the new flops included)
Changed start endpoints                34: ``ahb_hrdata[30:0]`` and the D inputs of
                                       ``data_read``, ``data_write`` and ``error_first``
New registers                          82 (51 on ``clk_core``, 31 on ``clk_fabric``), none
                                       behind a clock gate
Cells copied                           456 (152 read data, 9 decode, 295 in the new cones)
Start nets reused                      238, each proved equal
Cells removed                          147 (the old read-data multiplexer and decode)
Check                                  ``ECO PATCH CHECK PASS: 7643 endpoints equal by
                                       simulation and proof``
=====================================  ======================================================

Random simulation alone was not enough. The change at ``error_first`` needs 19 literals at
once and was missed by the first seed, and one start net matched a new one on all 458,752
patterns without being equal. Both were caught by ABC's proof, which every equality and
reuse now needs. The read-data cones are copied whole (152 cells for 31 bits) where one AO21
a bit would do, since the script does not search for the smallest patch.

Trial E1a
---------

The edit legalised the 541 new cells (538 and three clock leaves) with 12.1 um of movement
at most and no start cell moved, stitched the new flops into chains 0 to 7 (3 to 12 a chain,
at most 41 um of extra scan wire), and routed the 832 changed nets. The router stopped with
DRT-1231 at ``u_cmd_fifo.g_row[13].entry[8]``'s SI in its third pass, on the same pin as the
release's own hold-stage route in R3 and R4, and the restart began from 14,166 markers. That
net is now routed from the start (``flow/setebos_lpm/eco1_route_pins.txt``), and the next
route went from 2,877 markers to none in 45 minutes without a restart.

The functional pick, on this stage's own extraction, then read:

- setup -45.5 ps at SS into ``u_engine.group_count[7]``, from the engine reset. The patch had
  named the root of the reset's buffer tree, and the new logic read it across the die.
- setup -34.6 ps at SS on ``ahb_hrdata[12]``, through the copied read-data cells at their
  synthesis sizes,
- hold -12.2 ps at FF on a start path, and
- clock shifts of up to 6.6 ps at SS and 4.6 ps at FF at start registers (1,372 of 6,384
  over 2 ps at SS), and the core link's and engine's new flops 5.2 to 8.1 ps later than the
  start flops whose leaves their leaves copy (the AHB slave's within 2 ps).

The shifts come from routing the three parent clock nets again, since each gained the new
leaf buffer's input, and the late groups from 31 and 20 flops on a BUFx8 whose model leaf
drives at most 20.

Trial E1b
---------

The edit now starts each new cell from its drivers and loads only, lets a new cell read the
copy in a start buffer tree whose driver is nearest (98 pins moved), and sizes the new logic
with every start cell and net held. The hold pick also repairs any start endpoint left under
5 ps at FF, except on port paths, and reports the worst paths.

Its route went from 2,778 markers to none in 41 minutes. The functional pick then read, in
this stage's own extraction:

- setup +2.8 ps at SS at worst, on ``u_engine.cmd_prefix[15]`` from the update queue, a
  start path; ``ahb_hrdata[9]`` and ``[7]`` (-5.2 and -4.2 ps through the copied read data)
  met once seven new cells there went to SLVT;
- hold -10.9 ps at FF on the scan input of ``u_core_link.occupancy_held[14]`` from
  ``u_core_link.store_link[5]``, which the functional mode times as well; six pins got hold
  buffers in the functional pick and one in the shift pick, and the worst hold then read
  +5.0 ps at FF (``u_reset_ctrl.g_pipe[1].tap_rst_n``'s scan input, a start path);
- start clock shifts of up to 5.7 ps at SS and 3.6 ps at FF, and the three new groups 4.6
  to 7.0 ps late against their model leaves.

The clock check thus fails (``make eco1-clock-check``). The shifts come with routing the
parent clock nets again. Keeping their wires and adding only the branch to the new leaf, and
splitting each group to the model leaf's load, are the next things to try.

Sign-off of E1b, in parts
-------------------------

The hold insert routed 6 buffers and the 7 swaps (none to 0 markers), and the final report
and GDS followed. Parts of ``signoff/setebos_lpm_eco1.toml`` were run on the result with
``--only`` (signoff 1.6d), beside release run R5's sign-off::

    PASS  equiv        6 of 6 items passed, 75 s
          note: compared only with scan_enable = 0, test_mode = 0
    PASS  frozen       6 of 6 items passed, 78 s
          note: placement: frozen.except allows 147 changes
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  crossings    15 of 15 items passed, 624 s
    PASS  slack        84 of 84 items passed, 820 s
    PASS  routing      6 of 6 items passed, 1056 s

The first frozen run failed on its own except list: sign-off does not compare fillers, so a
``FILLER_*`` entry matched no change, and it was taken out. Worst slack against the release
(run R4, same start database):

==================  ==========  ==========
Sign-off, func      Release     E1b
==================  ==========  ==========
Setup at SS         +8.3 ps     +2.8 ps
Hold at FF          +4.2 ps     +4.6 ps
==================  ==========  ==========

The worst setup path, ``u_cmd_fifo.g_row[0].entry[45]`` to ``u_engine.cmd_prefix[15]``, is a
start path that lost 5.5 ps to the clock shifts above. Hold's worst is still the release's
``key0_addr[17]`` into ``u_pipe0``. Not run on E1b: the bench, mutants, coverage and gate-level
runs of the patched copy at this commit, ``rtl``, drc, lvs, power, IR, the remaining timing
checks and every own check.

Trial E1c
---------

E1c ran the stage at commit 723b605 (the route repair at bdd72bf), in the working copy's build
folder from the same copy of release 1.0's top database (SHA-256 924092ca...) as E1b; it is
not a clean make. Two changes answered E1b's clock check:

- **Held clock wires.** Comparing E1b's routed database with the start showed 93 clock nets
  that the stage had not touched with new wires (the root ``clk_core`` and ``clk_fabric``
  nets among them) and 261 such signal nets: the router's repair passes had ripped them up
  beside new wires. The route then held every clock net that kept its wires, as special
  nets. On the partition, a first try stopped with DRT-0218 on their guides; with the
  guides cleared the router crashed at its end in ``dbITerm::setAccessPoint`` on their pins;
  and its writer destroys every wire that is not FIXED, special nets' too. With the guides
  cleared, the pins off the held nets during the route and a detached copy of each wire put
  back after it, 0 of the partition's 170 clock nets changed while 76 signal nets were
  routed again (6 changed without the hold). On the top, the edit held 702 clock nets and
  the hold stage 711, each equal to the start entry for entry after the route.
- **Leaf parts.** Each group is cut to its model leaf's load (the AHB slave's 31 flops into
  three parts on copies of a BUFx12f that drives 12, the core link's 31 into two, the
  engine's 20 into one), and each copy stands beside its own mate's leaf.

The edit routed 865 nets from 2,344 markers to none. The functional pick then read:

- start registers' clocks up to +7.35 ps at SS and +4.72 ps at FF from the start's (limit
  2 ps). The large moves are all below the ``clk_fabric`` parent net that took the three
  AHB slave copies (``clknet_2_2_0_clk_fabric_regs``, +5.9 to +7.4 ps on its 38 flops and
  its neighbours, the ``store_clk`` tree behind them +1.0 to +5.1 ps): that parent is
  routed again and carries three more BUFx12f inputs. Elsewhere most registers moved by
  about 1 ps (4,294 of 6,384), under the core parent ``clknet_4_1__leaf_clk_core_west_regs``
  by 2.2 to 2.9 ps;
- the copies against their mates: four of six within 3 ps (-2.7 to +1.6 ps), the core
  link's second -4.80 ps and the engine's +7.47 ps at SS;
- worst setup +7.1 ps at SS and hold +4.9 ps at FF in this stage's own extraction after
  seven hold buffers (functional) and one (shift); 14 new cells went to SLVT.

The hold stage's route ended with six shorts between signal nets on M2 and M3 that 60 of the
router's passes did not clear. A repair round that held all clock nets but the 45 near the
markers stopped with DRT-1231 on an untouched pin (``u_engine.resident_head[0]``'s SI), and
its restart grew to 11,970 markers; it was stopped.

Parts of ``signoff/setebos_lpm_eco1.toml`` on E1c's final database (before any repair)
showed why: ``lvs`` failed with 33 shorts, clock nets among them (``clknet_leaf_178`` and
``clknet_leaf_179_clk_core_west_regs`` to each other and to signal nets, ``clk_core_east_0``
to its tree). The router reads only a special net's special wires, not its routed wire, so
the held wires were invisible to it, and it routed new wires across them; its own marker
count could not see that either. Placement, size, grid, structure, frozen, crossings,
macros and equiv passed in the same run, which was then stopped. E1c's database is void.

The hold is therefore taken out of the stage again (``flow/setebos_lpm/eco1_route.tcl`` keeps
the reason). Holding wires needs them as special wires for the route, as 'signoff help
closing' says for a DEF session, which the stage does not build yet. The leaf parts stay, and
the hold stage now ends with a route repair (``flow/setebos_lpm/eco1_repair.tcl``: the nets
of every marker routed again, two rounds at most, the stage failing if markers remain).

Trial E1d
---------

E1d ran the stage at commit bfc3b0f in the working copy's build, on copies of R4's databases,
with nothing held and the leaf parts of E1c. The edit routed to 0 markers (2,803 at the first
iteration). The stage's clock check failed again, with E1c's pattern:

- start registers' clocks up to +7.70 ps at SS and +5.08 ps at FF (limit 2 ps), all of the
  large moves below ``clknet_2_2_0_clk_fabric_regs``, the parent that took the three copies
  of the ``clk_fabric`` group, and the ``store_clk`` tree behind it by +1 to +5 ps; most other
  registers moved by about 1 ps;
- the copies against their mates: four of six within 3 ps, the core link's second -4.73 ps
  and the engine's +7.83 ps at SS.

The hold stage then stopped with a make error. Its logs were lost with the machine before
they were read, so the cause is not known. No E1d database was signed off.

The stage retired
-----------------

Four trials did not bring the stage's clock check within its limits: every copy of a leaf
buffer loads and reroutes its parent net, and the registers under that parent move by more
than 2 ps. Spreading the copies over several parents or sizing the parents was not tried. At
commit defead4 the ECO's RTL, model and bench patches were folded into the sources, and
release 1.1 is laid out as one new run of both levels together with the release repairs (runs
table). The stage's scripts and patches stay in the tree outside the build; they run at
commit bfc3b0f.
