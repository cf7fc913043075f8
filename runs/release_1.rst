Release 1.0 runs
================

Release 1.0 was declared at commit 60dabba on release run R3 below. A later clean run of the
same content, C1, ended in SIGNOFF FAIL at the top on the ``rtl`` check, so R3's top verdict
is not reproducible as it stands; see C1 and "The rtl check in a whole run".

A release run builds both levels from a clean checkout with an empty build folder by ``make
signoff``, then runs ``signoff run`` at both levels and every own check, and ``make release``
applies the release bars. Each attempt below ran in a fresh clone, with ``build/`` a link to
an empty folder, at the pinned thread counts (partition 4, top 8).

R1: commit 02bdf34
------------------

``make signoff`` built the partition from synthesis to views in 35 minutes, and then ran no
sign-off: the top had no sign-off target, and the partition's sign-off rule sat inside the
block rules, which are expanded before the release settings are read, so its output folder
and thread count were empty::

   make[1]: *** No rule to make target 'signoff-setebos_lpm'.
   mkdir: missing operand
   make[1]: *** [Makefile:214: signoff-lpm_pipe] Error 1

Commit 9f775fa gives each level a sign-off target whose output file stands only for a SIGNOFF
PASS. It changes no flow stage, so the same build was signed off with ``make signoff-lpm_pipe``
at 9f775fa. The partition failed one check::

   FAIL  clocks       17 of 20 items passed
         fail slew/func/TT: 61.374 ps (at most 60), u_write_buffer.g_slot[0].table_q[0]$_DFF_P_/CLK; 2 of 1938 pins over
   SIGNOFF FAIL lpm_pipe (not signed off): 26 passed; failed: clocks

Run P12 had passed this check on the same RTL and flow. The clean build differed from it
from placement on. Commit d862d22 had raised the slew margin from 20% to 40% for global route,
but the setting is exported to every stage, and the placement rule did not depend on the
settings file, so run P12 kept run P9's placement, made with 20%. The clean build placed with
40% (detailed-placement HPWL 69,862 um against run P9's 69,028 um), and its write buffer leaf
came out 1.4 ps over the kit's clock slew limit at TT. The synthesized netlists differ only in
their source paths, and the floorplan and global placement databases were byte-identical.
Repeating run P9's placement step with 20% gave a placed database byte-identical to run P9's.

Commit 1e35347 keeps 20% at placement, sets 40% in the global-route hook, and makes placement
of both levels depend on their settings files. The partition's own final check on R1's build
passed (hold buffers 9.70%, SLVT 7.14%, utilization 53.67%, chains 241 to 242 flops). The
top's flow had been started by the own checks' make, whose scan simulation needs the top's
final database, and was stopped after detailed routing, once the partition had to be built
again.

Not run on R1: the top's sign-off, the release bars, and every own check other than the
partition's final check.

R2: commit 1e35347
------------------

``make signoff`` started from an empty build folder at 21:23 UTC. The partition reached its
views at 21:57. Every database of the main flow from placement to the final one came out
byte-identical to run P12's. The ECO's routed database differs in its bytes, but the netlist,
LEF and SS, FF and TT Liberty views written from it are byte-identical to those written from
run P12 at commit 87cf6fb, and the SPEF differs only in its date line. Its sign-off passed with run P12's figures (setup +3.9 ps, hold
+9.4 ps at FF, 56.42 mW)::

   SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recipe still had two faults. It required the verdict to be the whole last line, which
carries the check counts after it, so the partition's passing run left no mark; and under the
two-level ``make -j2``, the flow's own make started the top's fill step while detailed routing
was still writing its database, so the top's routing stage failed. Commit c440de0 mends both
and changes no flow stage. The partition's sign-off output was taken as its pass mark by hand,
as the mended recipe would have done, and ``make signoff`` at c440de0 went on from the top's
global route at 23:08.

The top went from global route through detailed routing (no violation), its ECO stage and
views, and signed off::

   SIGNOFF PASS setebos_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top, run R2
     - Figure
   * - Setup, worst (SS)
     - +8.3 ps, ``u_cmd_fifo.read_bin[0]`` to ``u_engine.cmd_prefix[15]``
   * - Hold, worst (FF)
     - +4.2 ps, ``key0_addr[17]`` into ``u_pipe0``
   * - Clock-pin slew at TT
     - 57.8 ps (limit 60)
   * - IR drop
     - VDD 1.46%, VSS 1.37% at ``u_pipe3``
   * - Power on the workload
     - 248.2 mW
   * - Mutants, coverage
     - 27 of 30 and 20 of 20; lines 97.4%, branches 96.1%

The ECO's swap session, now with the clock chains set first, ended at +8.5 ps setup and
+5.1 ps hold and took no lookup input: the top's repair from the tree step on had already
timed them against the mended views. The own checks on R2's final databases, run by make
with sign-off's extracted netlists and parasitics, passed: final layout of both levels (top
hold buffers 3.87%, SLVT 5.83%, chains 782 to 784 flops), flat timing in every mode at both
corners (setup +4.9 ps at SS, hold +5.3 ps at FF, ``clk_core`` skew 88.7 and 51.0 ps),
macro lead (partition fakerams 37.9 to 47.6 ps at SS, stores 40.0 to 40.7 ps), port clocks
(-5.9 to +0.6 ps at SS) and exception proofs (35 and 44 checks). ``signoff run --release``
on the partition ended in SIGNOFF PASS with 28 checks. The lock is N/A in the release clone,
which has no specification lock beside it; ``signoff lock`` from the project's root gives
LOCK PASS.

``signoff run --release`` on the top ended in SIGNOFF PASS with 29 checks::

   SIGNOFF PASS setebos_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The chip chain map was generated again from R2's final netlists (1,746 to 1,752 flops a chain,
and, unlike run T19's, no difference from the stitching maps). ``make signoff`` ended at
02:26 UTC with every own check passing, the scan shift and four-state reset simulations
included::

   SCAN SHIFT PASS
   RESET X PASS
   lpm_pipe: SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setebos_lpm: SIGNOFF PASS setebos_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks: exit 0

The first own-check pass ran once more beside the sign-off to save time. Its scan shift wrote
the same log as the recipe's own, so it was stopped, and only the recipe's results count.

R2 is not one uninterrupted run. Three recipe faults were mended while it ran, none in a flow
stage, and the partition's passing sign-off output was marked by hand. Release 1.0 waits for
one uninterrupted ``make signoff`` and ``make release`` at the current commit. By R2's
byte-identical partition, that run should reproduce R2.

R3: commit 60dabba (Release 1.0)
--------------------------------

One uninterrupted ``make signoff`` in a fresh clone of commit 60dabba, with ``build/`` a link
to an empty folder, started at 03:14:56 UTC and ended at 08:08:28 UTC. Nothing was changed,
marked or restarted by hand while it ran. ``make release-lpm_pipe`` and ``make
release-setebos_lpm`` were started in the same clone once each level's views existed, beside
the sign-off runs, each with its own output folder. Times from ``build/release/times.txt``::

   start 2026-12-27 03:14:56 UTC
   partition views 2026-12-27 03:51:07 UTC
   sign-off 2026-12-27 07:49:07 UTC
   own checks 2026-12-27 08:08:28 UTC

Every database and view came out byte-identical to run R2's: the partition's from synthesis
to its views, the top's floorplan to final databases, its ECO database and its LEF, SS and
FF Liberty and netlist views (the synthesized netlists differ only in their source paths).
Sign-off's figures equal R2's at both levels, save the simulators' run times.

Partition::

   SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top::

   SIGNOFF PASS setebos_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Run R3
     - Partition ``lpm_pipe``
     - Top ``setebos_lpm``
   * - Setup, worst (SS)
     - +3.9 ps
     - +8.3 ps, ``u_cmd_fifo.read_bin[0]`` to ``u_engine.cmd_prefix[15]``
   * - Hold, worst (FF)
     - +9.4 ps
     - +4.2 ps, ``key0_addr[17]`` into ``u_pipe0``
   * - Slack items
     - 72 of 72
     - 84 of 84
   * - Clock-pin slew at TT
     - within 60 ps
     - 57.8 ps at ``u_tap.instruction[0]``
   * - IR drop
     - 0.68%
     - VDD 1.46%, VSS 1.37% at ``u_pipe3``
   * - Power on the workload (SS)
     - 56.42 mW
     - 248.2 mW with the four partitions
   * - Die, cell area
     - 15,105 um2, 1,530.1 um2 (utilization 53.65%)
     - 94,000 um2, 5,042.0 um2
   * - Mutants
     - 30 of 30, control 18 of 20
     - 27 of 30, control 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.4%, 96.1%
   * - Lookups per 1,000 cycles, latency
     - 3,968.8, 12 cycles
     - 3,968.8, 12 cycles

Own checks, run by the recipe on sign-off's extracted netlists and parasitics
(excerpt of ``build/release/own_checks.log``; the flat runs of shift, capture and
bist and the chains between those shown read alike; the two PASSED lines are the macro lead
and the port clock checks)::

   PASS hold: hold buffers 9.68% of standard-cell area (2032 cells, 148.1 of 1530.1 um2), limit under 10%
   PASS slvt: SLVT 7.01% of standard cells (761 of 10853, taps, fill and decap not counted), limit 35%
   PASS utilization: utilization 53.65% (7959 of 14835 um2), target 52% within 2 points
   PASS chains: 8 of 8 chains whole, 1930 of 1930 scan flops stitched
   PASS hold: hold buffers 3.87% of standard-cell area (2680 cells, 195.4 of 5042.0 um2), limit under 10%
   PASS slvt: SLVT 5.83% of standard cells (2014 of 34537, taps, fill and decap not counted), limit 35%
   PASS channels: widest 8.61 um between macros, limit 12 um, 4 partitions, 0 overlaps (u_pipe0 to u_store.u_route.g_2048x39.u_macro 8.61, u_pipe0 to u_pipe1 6.59, u_pipe1 to u_pipe2 6.59, u_pipe2 to ...
   PASS chains: 8 of 8 chains whole, 6263 of 6263 scan flops stitched
   PASS lockups: 16 lockup latches in 8 whole chains, 8 chains: clk_fabric flops, clk_fabric latch, clk_core flops, clk_core latch, u_pipe0, u_pipe1, u_pipe2, u_pipe3
   mode func corner SS
   setup  wns 4.9 tns 0.0 violating_endpoints 0
   hold   wns 17.6 tns 0.0 violating_endpoints 0
   skew register clk_core   88.7 pins 13005 mean 474.9 min 444.9 u_broadcast.send_data[51]$_DFF_P_/CLK max 533.6 u_broadcast.g_pipe[2].tap_valid$_DFF_P_/CLK
   mode func corner FF
   setup  wns 133.3 tns 0.0 violating_endpoints 0
   hold   wns 5.3 tns 0.0 violating_endpoints 0
   skew register clk_core   51.0 pins 13005 mean 292.5 min 267.2 u_broadcast.g_pipe[1].tap_data[71]$_DFF_P_/CLK max 318.3 u_pipe0/g_bank[0].u_sram.wdata_q[46]$_DFF_P_/CLK
   PASSED
   PASSED
   exception proofs: lpm_pipe, 35 checks, 0 failures
   exception proofs: setebos_lpm, 44 checks, 0 failures
   chain 0: top 782, pipes [241, 241, 241, 241], length 1746, latches 6, non-inverting
   chain 7: top 784, pipes [242, 242, 242, 242], length 1752, latches 6, non-inverting
   chain 0: length 1746, ones arrived after 1746, non-inverting, 5518 bits compared, 0 mismatches
   chain 7: length 1752, ones arrived after 1752, non-inverting, 5512 bits compared, 0 mismatches
   7264 shift cycles on 8 chains in 72.6 us of simulated time
   SCAN SHIFT PASS
   RESET X PASS

The release bars::

   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS setebos_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is N/A in the release clone, which has no specification lock beside it; ``signoff
lock`` from the project's root at commit 60dabba gives LOCK PASS. The fill under live updates
was measured in the same clone by ``python3 model/churn.py --seeds 5 --steps 3000 --jobs 4``
(47 s on four processes), with the capacity note's table unchanged: 43 to 66% of the leaf
slots for random mixed tables as specified, below the requirements' 80%, and it stays in
``signoff/pending``.

After the run, ``make figure-setebos_lpm`` in the same clone drew the routed picture again,
and it is byte-identical to the committed one, as is the chip chain map that the own checks
generated. The records of sign-off figures (``runs/signoff.csv``) came out unchanged.

R3 took 4 hours 54 minutes from the empty build folder to the end of the own checks, on
15 cores, with the release bars of each level running beside the other work. Release 1.0 is
declared at commit 60dabba on this run. What stays open is listed in the README: the bucket
fill below 80%, the macro clock chains set in the ECO stages rather than in the tree steps, the
top clock tree's depth and the thin hold on the lookup inputs that follows from it, the
top's ECO routing retry that has never run, and DRC on a sample of the windows.

C1: a clean ``make signoff`` of commit 5b4e729
----------------------------------------------

After release 1.0 was declared, a second clean ``make signoff`` was made of commit 5b4e729
(the flow, RTL and constraints of 60dabba; the later commits touch only the README, the
integration notes and ``runs/``), in a fresh clone with ``build/`` linked to an empty folder
and the specification's lock beside the clone, on 15 cores, from 08:57 UTC on 2026-12-27
(signoff 1.6d). Its logs and databases were on another machine and are not kept here; the
figures below are those reported with the run.

- Partition: SIGNOFF PASS with 28 checks (the lock judged too), every figure equal to R3's.
- Top: SIGNOFF FAIL, 28 checks passed and ``rtl`` failed, while every other figure equalled
  R3's (setup +8.306 ps, hold +4.169 ps, 248.23 mW, ``equiv`` 6 of 6, gate-level runs 24 of
  24). SHA-256 of the top's ``eco/6_final.odb``: 924092cad0252e27c8cbb13addb1d114a48b9855bacf9ab21b9a92bfcb3070e0.

::

   FAIL  rtl          4 of 6 items passed, 5393 s
         fail outputs: 1 of 152 outputs differ from the RTL: ahb_hrdata[1]
         fail registers: 264 of 6342 registers' next states differ from the RTL: u_engine.g_lane[1].u_lane.offset, ...
         note: 32 registers of the RTL have no partner: u_engine.g_lane[1].u_lane.offset[3], ...

The check's ``points.txt`` held 263 unmatched registers, 8 undecided points and one differing
register (lane 1's ``offset``). The RTL registers without a partner are lane 1's
``batch_24_q``, ``batch_32_q``, ``size_log2_q``, ``hit_bank``, ``hit_valid`` and others, which
synthesis merged into lane 0's; every register downstream of lane 1's ``offset`` then failed
with them. The check's folder shows the RTL read at 12:35, a second read at 13:32 and the
solver at 14:04, while the rest of the top's sign-off ran around it at ``-j 6``.

``signoff run signoff/setebos_lpm.toml --only rtl``, run again alone on the same build with
its own output folder, passed in 208 s, with two points of lane 1's ``offset`` resting on the
random runs and the same merged registers paired. So one netlist received two verdicts, and
the top's SIGNOFF PASS of R3 was not reproduced by this clean run.

The rtl check in a whole run
----------------------------

The failing run suggested a time limit: the same check on the same database passed alone in
208 s and failed inside the whole sign-off after 5,393 s. signoff multiplies every tool's
time-out by the configuration's ``patience`` ('signoff help overview'), which was 4 at the
top. We raised it to 16 at commit be39d0b and started run R4 with it, and then tested the
reading on the top's placed database of R4 (``3_place.odb``, scan stitched, the same RTL),
with ``signoff run --only rtl -j 1`` and a copy of the configuration that differed only in
``patience`` and the database:

.. list-table::
   :header-rows: 1

   * - patience
     - Machine
     - Verdict
     - Time (s)
   * - 4
     - one core, beside R4's flow (load about 8)
     - PASS, 7 of 7
     - 224
   * - 16
     - the same, on another core
     - PASS, 7 of 7
     - 223
   * - 1, 0.25, 0.05
     - one core each, beside R4's flow
     - PASS, 7 of 7
     - 226, 226, 231
   * - 4 and 16
     - one core each, shared with nine busy loops
     - both reached the final solver round with the same solver input as the runs above
       (12 minutes), then were stopped by hand in the random runs after 37 minutes, to free
       memory after the kill below
     - 

Every finished run left exactly the same ``points.txt``: lane 1's ``offset[0]`` and
``offset[4]`` undecided and resting on the random runs, and the eight fabric lockup latches.
The solver's conflict limits are fixed in its command line (``&fraig -x -C 3000``), not set
by time. A twentieth of the old patience gave the same points as four times it, so the
check's time-outs do not decide its pairing of registers, and ``patience`` is not the cause.
It was set back to 4.

While these runs and other work shared the machine with R4, the kernel ran out of memory at
16:52 and killed R4's detailed routing of the top (19.3 GB): a whole run here needs about
20 GB for the router alone, and the diagnostic runs, two gate-level builds and R4's
partition sign-off took the rest of the 47 GB. A sampled log of memory over the rest of R4
reached 44.2 GB used at 17:42. Run C1's sign-off shared its machine with nothing but its own
checks, so whether memory ran short there, and whether a killed helper process of a check
could leave registers unpaired instead of failing the check, is not known: C1's kernel log
is not available here.

R4: a clean ``make signoff`` at be39d0b
---------------------------------------

R4 ran in a fresh clone with ``build/`` linked to an empty folder and the specification's lock
beside the clone, from 15:31:29 UTC (signoff 1.6d, written into the run's times by the make
target from this run on). It was meant as the clean run after C1, but it was not one
uninterrupted run:

- The partition went to its views in 37 minutes and gave SIGNOFF PASS with 28 checks, the
  lock judged too, every figure equal to R3's and C1's (setup +3.944 ps, hold +9.386 ps,
  56.423 mW).
- At 16:52 the kernel ran out of memory and killed the top's detailed routing (19.3 GB),
  because the rtl diagnostics above and other work were running beside it. ``make -k`` went
  on, and the own-check targets, which need the top's final database, ran the top's routing
  and ECO stages again from the global route (16:55 to 18:39). The own checks then failed for
  want of the top's sign-off outputs, and the make ended at 18:42 with exit status 1.
- The top's final database (``eco/6_final.odb``) has SHA-256
  924092cad0252e27c8cbb13addb1d114a48b9855bacf9ab21b9a92bfcb3070e0, the same as C1's, so the
  stages run again gave the same bytes.
- A second ``make signoff`` in the same clone, at commit 42692fb (``patience`` back to 4),
  found the partition's views and sign-off up to date, wrote the top's views and ran the
  top's sign-off and the own checks.

The top's ``rtl`` check passed in the whole sign-off, in 2,807 s, with the same points as in
every other run. Its folder shows where the time went: the first solver round was written at
18:48:39 and ran at 19:19:54, the second waited until 19:28, and the last ran at 19:30, while
the timing checks ran beside it. So in a whole run the check's steps wait for tens of minutes,
as in C1, and still gave PASS here.

The second make ended with every part passing (excerpt of its summary)::

   exception proofs: setebos_lpm, 44 checks, 0 failures
   SCAN SHIFT PASS
   RESET X PASS
   lpm_pipe: SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setebos_lpm: SIGNOFF PASS setebos_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: exit 0

Every sign-off figure of the top (setup +8.306 ps, hold +4.169 ps, 248.23 mW, 5,042 um2 of
cells, 273,250 um of wire, mutants 27 of 30 and 20 of 20) and every own-check figure (final
layout of both levels, flat setup +4.9 ps and hold +5.3 ps, skew 88.7 and 51.0 ps, macro lead
and port clocks, exception proofs 35 and 44, chip chains 1,746 to 1,752, scan shift, four-state
reset) equals R3's. The release bars were not run on R4, for want of time.

Whether lane 1's offset really differs from the RTL was tested by simulation, since the check
leaves two of its bits to random runs on every run. ``make lane-lockstep`` (commit 8950078)
builds one Verilator simulation in which the top bench drives the RTL top and R4's final
netlist of the top together, and compares lane 1's and lane 0's ``offset`` registers and
every top output at each core cycle. Over the twelve bench runs it compared 11,657,955 core
cycles and found no difference. Every bit of lane 1's offset rose and fell between 9,073
(bit 4) and 103,266 (bit 0) times, and the lane reached all 32 values in the ``capacity``
and ``seed_cases`` runs, which are the only runs that drive bits 3 and 4. The same harness
passes on the placed and synthesized netlists. With one XNOR of the hash in front of lane 1's
``offset[0]`` turned into an XOR (``make lane-lockstep-cases``), the run ``updates`` stops at
core cycle 21,814::

   LOCKSTEP FAIL: u_engine.g_lane[1].u_lane.offset[0] is 0 in the netlist and 1 in the RTL at core cycle 21814 (18171.062 ns), 21808 cycles compared

Its own sequential cell models (the kit's table primitives run several hundred times slower in
Verilator) are checked against the kit's in Icarus over 20,000 random steps. Verilator is two
valued, so unknown states are left to the four-state reset check.

A second whole sign-off of the top ran from 19:22 in the project folder on copies of R4's
databases, at ``-j 6`` and with a copy of the configuration at patience 16, beside R4's own
top sign-off, the ECO's mutant runs and the lockstep builds. Its ``rtl`` check took 4,524 s
and passed with the same two undecided points, but by another way: after 53 minutes of
solver rounds on the RTL as written it read the RTL a second time, optimised by Yosys
(``synth -run coarse:fine``, a folder ``read_slang-optimised``), and settled on that reading
with 20,208 compare points instead of 20,179. C1's folder also showed a second read of the
RTL about an hour after the first, and that run failed. R4's check, under less load, never
took the second reading. So the check takes different ways through one database from run to
run, patience 16 did not keep it on the first, and the second way ended in FAIL in C1 and in
PASS here. What decides the way could not be seen from the check's folders.

So the netlist and the RTL agree wherever the bench takes them, and the failing verdict of C1
is not explained by a difference in the design. We list it as a fault of the command
(``signoff/pending``, row ``setebos_lpm:rtl``), with ``make lane-lockstep`` standing in, and
the README says that the top is not signed off by the command's ``rtl`` check. What we have
not found is why one run of the check left lane 1's merged registers unpaired. Runs alone,
on a loaded core and at patience 0.05 to 16 do not reproduce it, and neither did the whole
sign-offs of R3 and R4. Whether a helper process of the check was killed for lack of memory
in C1, as R4's router was here, is not known.

R5: a clean, uninterrupted ``make signoff`` at 8dc5a6f
-----------------------------------------------------

R5 ran in a fresh clone of commit 8dc5a6f with ``build/`` linked to an empty folder and the
specification's lock beside the clone, from 22:07:26 UTC (signoff 1.6d), with nothing
stopped or started again by hand. The ECO 1 stage trials (eco1_1.rst) shared the machine with
it throughout. Their processes were set to go first if memory ran out, and none was needed,
but they slowed R5: the partition reached its views in 55 minutes, against R4's 37.

- The partition gave SIGNOFF PASS with 28 checks, the lock judged, and its views are
  byte-identical to R4's. Its release bars (``make release-lpm_pipe``, run in the clone once
  its sign-off had ended) gave ``SIGNOFF PASS lpm_pipe: 29 passed``.
- The top's routing and ECO logs repeat R4's marker counts, the hold stage's DRT-1231 stop at
  the same pin included, and the top's final database has SHA-256 924092ca..., the same as
  C1's and R4's.
- The top's ``rtl`` check, under the load of the whole sign-off and the ECO trials, read the
  RTL a second time, optimised, at 04:02 (about 80 minutes in), as C1 had, and wrote a
  ``points.txt`` of 323 lines with C1's counts: 264 unmatched points (``ahb_hrdata[1]`` and
  lane 1's merged engine registers among them), 8 undecided, one that differs (lane 1's
  ``offset``) and 50 names on one side only.

The top's sign-off ended::

   OPEN  rtl          4 of 6 items passed, 7625 s
   PASS  drc          3 of 3 items passed, 8489 s
   PASS  mutants      2 of 2 items passed, 8649 s
   SIGNOFF OPEN setebos_lpm (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed with R4's figures (setup +8.3 ps at SS, hold +4.2 ps at FF). The
make target, which asks for SIGNOFF PASS at both levels, therefore fails at the top.

So the same database has now had ``rtl`` FAIL twice (C1, R5) and PASS in R3, R4 and every run
alone, and each FAIL came after the check switched to the optimised reading under load. The
pending row ``setebos_lpm:rtl`` stands, with ``make lane-lockstep`` in its place.

R5's own checks and release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks ran in the same ``make signoff`` from 05:02 UTC. The final layout of both
levels, flat timing (+4.9 ps setup at SS, +5.3 ps hold at FF, ``clk_core`` skew 88.7 and
51.0 ps), macro lead, port clocks, the exception proofs (35 and 44), scan shift through every
chip chain and the four-state reset passed with R3's figures. The lane lockstep was still
building when the session ended and stopped it. On 28 December it was run again alone on
R5's build (``make lane-lockstep`` in the clone, nothing else changed), and passed with R4's
counts::

   11657955 core cycles compared in 12 runs
   LANE LOCKSTEP PASS

The top's release bars (``make release-setebos_lpm`` in the clone, signoff 1.6d, from 07:07
UTC, beside the ECO 1 trial E1c) ended::

   FAIL  rtl          4 of 6 items passed, 7338 s
   SIGNOFF FAIL setebos_lpm (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

``rtl`` again took the second, optimised reading of the RTL and wrote C1's 323 unproved
points. The release bars admit no pending item, so the top's release bars cannot pass on
this database while the tool row stands. Every other check passed, ``record`` with 20 of 20
items, at R4's figures. That is the third FAIL of ``rtl`` inside a whole run under load (C1,
R5's sign-off, R5's release bars), against PASS inside the whole runs R3 and R4 and in every
run alone. Once the release bars had ended, ``rtl`` alone on R5's build (``signoff run
signoff/setebos_lpm.toml --only rtl -j 2``, beside the ECO 1 trial's route) passed again in
353 s, 7 of 7 items, with the same two points of lane 1's offset on random runs and no
optimised second reading in its folder.
