P4: partition sign-off passes
=============================

``signoff run signoff/lpm_pipe.toml -j 6`` at commit d42f3dd, on the same ECO database,
GDS and views as run P3. The verdict is SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, goals and faults not applicable. The run took 25 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Run P3
     - Run P4
   * - mutants, all modules
     - 21 of 30 (open)
     - 29 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
   * - coverage, lines and branches
     - fail (five bench runs given)
     - 100% and 100%
   * - gatesim, synthesized and final netlists
     - pass (nine runs)
     - pass (eleven runs)
   * - setup / hold at SS, hold at FF
     - +0.1 / +5.1 ps, +8.4 ps
     - unchanged

Two bench runs were added between the runs. ``seed_cases`` loads route sets that
``model/seed_cases.py`` found with the reference model, whose seed search ends on /24 seed
17 at 32 words and /32 seeds 20, 24, 25, 26 and 30 at 8 to 32 words, and looks every route
up on all four pipes. ``march_faults`` plants stuck-at and coupling faults in the bench's
SRAM models (``+sram_fault``), including one at address 4 that only the first descending
element finds, and expects the BIST status to name exactly those macros. They caught the
six hash-candidate mutants and the three March sequencer mutants of run P3.

The first full run with the new bench failed gatesim on ``march_faults`` alone: the models
found their macro from the instance path, and the netlist names a generate scope
``u_g_first[0]`` where the RTL has ``g_first[0]``, so no fault was planted in a partition.
The models now match the pipe and the wrapper apart.

Still surviving: the second seed macro's write select (mutants 15 and 101). No group above
223 is ever made (capacity note), so the bench cannot reach that macro from the top.
