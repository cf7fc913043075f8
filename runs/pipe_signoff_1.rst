P3: partition sign-off in full
==============================

``signoff run signoff/lpm_pipe.toml -j 8 --record`` on the ECO database (commit 8fc2070,
bench configuration of commit 0909f0b), about 20 minutes::

   PASS  slack        72 of 72 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row lpm_pipe:coverage: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
   SIGNOFF FAIL lpm_pipe (not signed off): 25 passed; failed: coverage; open: mutants

Twenty-five checks pass, among them slack in four modes at SS and FF, clocks, equivalence
with the synthesized netlist and with the RTL, crossings, routing, DRC, LVS, power and IR
drop, and the bench's gate-level runs on the synthesized and final netlists from random
and all-ones starts (BIST on the final netlist included). The bench configuration had
been widened from the workload run alone to all nine runs, so the March C- engine is now
exercised and coverage passes; its pending row was removed after this run. The verdict with
the current pending list is therefore OPEN, on mutants alone.

The surviving partition mutants are the March sequencer's address decrement and element
steps (the SRAM models are fault-free, so a March that visits addresses in a wrong order
still passes), hash candidates of seeds that no group of the bench uses in ``u_pipe0``, and
the second seed macro's write select. Not run: flat timing with the top.
