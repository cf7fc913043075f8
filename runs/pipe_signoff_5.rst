P7: hold-buffer recovery on register-to-register paths only
============================================================

Run P6 brought the partition's hold buffers under the 10% limit, but the 36 buffers it took
out all lay on paths from input ports, so its views asked up to 13 ps more hold of the top.
A survey of run P5's swapped database, with sign-off's extraction rules and the functional
constraints, sorted the 2,046 hold buffers (all BUFx2):

.. list-table::
   :header-rows: 1

   * - Hold buffers in run P5
     - Count
   * - on a path from an input port (or on a port's net)
     - 713
   * - on register-to-register paths only
     - 1,333
   * - of those, with 25 ps or more of hold through them at FF
     - 737

Run P6's step had taken only buffers that drive flop data pins alone, and only one buffer off
the port paths does that; the rest drive logic or other hold buffers. The recovery step
(``flow/lpm_pipe/eco_hold.tcl``, commits bca6613 and 7492630) now:

- leaves every buffer on a path from an input port or to an output port, so that the views'
  port timing stays as it was;
- takes any other BUF whose hold paths keep 25 ps at FF and 38 ps at SS, which leaves 10 ps at
  FF once the buffer's delay (15 ps, rounded up) comes off, on top of the constraints' 8 ps
  hold uncertainty; and only where the driver that takes its loads keeps 15 ps of setup at SS;
- picks in the functional mode, one buffer at a time with the timing brought up to date after
  each, then keeps only those that still pass in the capture, BIST and shift modes, one
  session each (all 60 did);
- takes out at most 60.

Run P7 is ``make eco-lpm_pipe views-lpm_pipe PIPE_HOLD_RECOVERY=1 NUM_CORES=4`` on run P5's
routed database at commit bca6613 (13.4 minutes with the views), then ``signoff run
signoff/lpm_pipe.toml -j 6 --record``, and the own final-layout check (``make
check-final-lpm_pipe``). Commit 7492630 adds the output-port exclusion; its pick,
run again on the same database, chose the same 60 buffers. The recovery step is on by default
from the commit that records this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P5
     - Run P7
   * - hold buffers (own check)
     - 10.006% (2,046 cells, 149.2 of 1,491.1 um2)
     - 9.74% (1,986 cells, 144.8 of 1,486.7 um2)
   * - buffers taken out; hold through them at FF before, and at their first load after
     - 
     - 60; 25.3 to 48.7 ps before, 13.4 ps and more after (joined nets without parasitics)
   * - worst hold at FF in the stage's own timing, every mode
     - 4.1 ps (functional, capture), 6.0 ps (BIST, shift)
     - unchanged
   * - incremental detailed route
     - 
     - 38, 17, 16, then 0 violations (6.9 minutes)
   * - views against run P5's
     - 
     - LEF the same; largest change in any Liberty value 0.42 ps at FF and 0.76 ps at SS
       (the hold arc of ``wr_data[8]``)
   * - sign-off setup / hold, SS (ps)
     - +2.6 / +17.3
     - +2.6 / +17.0
   * - sign-off hold, FF (ps)
     - +5.2
     - +5.2
   * - IR drop, VDD / VSS
     - 0.70% / 0.59%
     - 0.70% / 0.59%
   * - power on the workload
     - 56.28 mW
     - 56.28 mW
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 18 of 20; 100% / 100%
     - 29 of 30 / 18 of 20; 100% / 100%
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks (21.2 minutes at ``-j 6``)

A first sign-off of run P7 was stopped by mistake along with a top run in the same process
group; the top run that finished against it failed ``levels`` (no partition run had judged the
new GDS) and counted only the top's own power (18.6 mW), since each partition counts with its
own run's power. Both were run again in order: the partition, then the top.
