P6: hold-buffer recovery in the partition's ECO stage
=====================================================

Run P5's hold buffers came to 10.006% of the partition's cell area (own check), over the 10%
limit. Hold repair adds whole buffers, and 185 of its buffers drive only flop data pins away
from the ports; at the fast corner the paths through them had 10 to 30 ps of hold in sign-off's
extraction (36 of them 25 ps or more) and about 70 ps at the slow corner.

The ECO stage got a recovery step (``flow/lpm_pipe/eco_hold.tcl``, commit c7ddc86): after the
threshold swaps one session extracts the wires, takes out one buffer at a time where every hold
path through it keeps 25 ps at the fast corner and 38 ps at the slow one, times again after
each, and lists what it took out; a second session takes the same buffers out of a fresh copy,
routes the joined nets incrementally and fills the gaps. Run P6 is ``make eco-lpm_pipe
views-lpm_pipe NUM_CORES=4`` on run P5's routed database at that commit, in a second checkout,
then ``signoff run signoff/lpm_pipe.toml -j 6`` there (without ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P5
     - Run P6
   * - hold buffers (own check)
     - 10.006% (2,046 cells, 149.2 of 1,491.1 um2)
     - 9.84% (2,010 cells, 146.5 of 1,488.4 um2)
   * - buffers taken out, hold left through their paths at FF
     - 
     - 36, 8.3 to 15.8 ps (joined nets without parasitics)
   * - incremental detailed route
     - 
     - 0 violations after four passes; the stage took 10.7 minutes with the views
   * - sign-off setup / hold (ps)
     - +2.6 / +5.2
     - +4.4 / +5.2
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks), power 56.28 mW

Every buffer it took out lies on a path that also starts at a port (the lookup inputs'
``address_0`` and ``handle_0`` registers, and the write buffer's data registers behind
``wr_data``), so the views of run P6 ask up to 13 ps more hold of the top on those inputs,
and give them as much more setup. Run T11 was built against run P5's views and has 0.5 ps of
hold on the broadcast paths into ``u_pipe3`` and 5.5 ps on its lookup inputs, so run P6 is not
used: the recovery step stays behind ``PIPE_HOLD_RECOVERY=1`` (commit 76ca5b4), and the hold-buffer
row stays in ``signoff/pending`` until a top is built against run P6's views.
