Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it (area and pin counts, budgets across boundaries and corners, clock and
power plans, and the design's own hazards). A second reading of the plan added S1 to S3, and
a review of the shared words and joining, given the requirements and the changed parts of the
specification, added C1 to C11. The ``OCCUPANCY`` register was first planned as ECO 1, an
edit of release 1.0's routed top. That plan was reviewed by one reviewer given only the
requirements, the specification and the plan, and the plan was changed for every finding (E1
to E7). Release 1.1 is now built from its sources instead (specification, "Table occupancy"),
so the E rows name what covers each finding in that build.

Each finding below was fixed in the plan or the specification, except where the fix column
says otherwise; the last column names the test or run that covers it and its state at the
commit that carries this table. Bench runs named there pass on RTL; the signoff runs of
each level also run the bench on the synthesized and final netlists (runs table). The bench
runs named for E3, E4, E6 and E7 passed on ECO 1's patched copy of the sources, whose RTL was
folded unchanged into ``rtl/`` at commit defead4. The checks named for E1, E2 and E5 run on
the new layout of both levels from the sources, which has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 34

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - One word a key, four leaves a word, 32 random seeds: a large range at 80% fill almost never finds a seed, so doubling ranges drove a 205-route group to 128 or more words with no failure exit.
     - high
     - Ranges capped at 32 words; a linear hash family whose first seeds select bits; the fill per range size is measured and the capacity stated; a command that cannot be placed is rejected with a code and an interrupt.
     - Model fill run (capacity note); bench run ``capacity`` overfills one group and sees the rejection.
   * - R2
     - Every change built a new range before freeing the old one, so a large group could never change, not even by a delete.
     - high
     - The current seed and range are tried first; only the changed word is rewritten in place, and a new range is taken only when a word overflows.
     - Bench run ``capacity``: changes in place on a full 32-word group under traffic.
   * - R3
     - The store was written before the rebuild, so a route that could not be placed stayed in its chain and broke every later rebuild of its group.
     - high
     - The engine commits the store only after every table write succeeded.
     - Bench run ``capacity``: rejected add, then lookups and a store read show no change.
   * - R4
     - The group record had 7 bits for a route count, which wraps at 256 routes, and needed 68 bits of 64.
     - high
     - The block number comes from the head route's prefix and counts are made during each chain walk.
     - Bench run ``capacity``: 128 /24 routes of one /16 in one group at 32 words, then 128 /32 routes in a second, with the records read back; the model's self-test checks leaf counts. A 256-route /24 group cannot exist, since a bank holds 128 leaves of a group.
   * - R5
     - Adding 10.0.0.0/8 under a live group of 10.1.2.0/24 left the group's default at 0, and a first-stage word could not be rebuilt without its neighbours.
     - medium
     - Short-route command: each affected first-stage word is rebuilt whole, seed entries first; the duration of a /0 change is stated.
     - Bench run ``updates``: /8 and /12 added and deleted over live groups, and /0 added (its delete is left out for time; the engine's unit bench deletes it).
   * - R6
     - A block without a group, entry next hop 0x123, drove seed address 0x123, and group 291's matching leaf was returned.
     - medium
     - The first-stage group bit gates both hits and the seed and bank chip enables.
     - Bench run ``updates``: a block without a group whose next hop is 0x123 (an empty seed entry) and one whose next hop is 0x001 (live group 1). With shared words group 291 can be live; the bench has not run the case with it live and a matching tag.
   * - R7
     - A core reset while pipe 0 had taken a new seed entry and pipe 3 had not left the pipes inconsistent for good; tables hold garbage at power-up.
     - high
     - Every core reset ends with a hardware clear of the store and the tables; keys are ignored until it is done.
     - Bench run ``resets`` (its ``resets`` and ``reset_sweep`` tests); signoff's gate-level runs start from three random states and from all ones.
   * - R8
     - With ``tck`` stopped and ``trst_n`` low, a synchronized TAP reset never happens and BIST can start in mission mode.
     - high
     - TAP flops reset asynchronously on ``trst_n``; BIST starts on a rising edge of the synchronized bit, the edge detector resetting to 1.
     - Bench run ``tap_ahb``, its ``tap_reset`` test: ``tck`` stopped and ``trst_n`` low from power-up, no BIST, lookups normal; signoff's gate-level runs add the all-ones start.
   * - R9
     - BIST started while the engine waited for credits hung the engine or let it write garbage afterwards.
     - medium
     - BIST entry aborts the engine and empties the queue; BIST exit runs the core-reset clear.
     - Bench run ``bist``, its ``bist_midrebuild`` test.
   * - R10
     - With all clocks asynchronous in shift, the fabric-to-core hop through the lockup latch was untimed.
     - medium
     - One scan clock drives both domains in shift, timed as a synchronous pair.
     - Shift-mode timing passes the lockup hops in the top's whole sign-off run (T4), whose only shift misses are the ``scan_out`` outputs and the functional hold misses; the scan shift simulation on both final netlists moves every bit of all eight chip chains (``make scan-shift``, run T4).
   * - R11
     - The broadcast budgets added to 1.5 cycles (867 ps on an 808 ps path).
     - high
     - 380 ps outside and 400 ps inside (433 ps input delay on ``wr_*``); tap registers within 20 um, clocked against the partition's insertion delay; hold at FF.
     - Flat timing (``make flat-timing``, run T5): the broadcast paths into the partitions and the sends into the taps meet setup and hold at SS and FF.
   * - R12
     - The port buffer detoured into a channel and a partition clocked 100 ps from the top's mean missed the 540 ps budget by 78 ps.
     - high
     - A 5 um band of top rows under the partitions; partition port registers within 20 ps of the top's mean arrival.
     - Port registers -12.4 to +7.4 ps at SS and -5.1 to +12.7 ps at FF from the top's mean at the clock tree (run T5). Flat timing meets the lookup ports at SS and FF, with key setup at +1.8 ps at SS (run T5).
   * - R13
     - With ranges up to 256 words, each lane's counters came to 1,536 flops.
     - medium
     - Range cap of 32 words: about 200 counter flops a lane.
     - Trial synthesis: 23,651 top cells at four lanes, 20,824 at two, so ``SEED_LANES`` is 2 (specification, "Derived sizes").
   * - S1
     - Ranges never shrank: after deletes, seven 32-word groups held seven leaves in 224 words, and every new group or grown group was rejected.
     - high
     - A delete that leaves a group at a quarter of its range or less rebuilds it at half the size, or in a shared word. When no aligned range is free, the engine joins free words by moving the groups of one window (specification, "Joining free words").
     - Model run of the case (capacity note, "Exhaustion cases"); bench run ``updates`` shrinks a group; bench run ``join`` builds the scattered free words and is accepted by a join.
   * - S2
     - Every group takes at least one word of 256, so only 256 of the 512 groups can be used; the 257th /12 block with a route is rejected.
     - medium
     - A group of up to four leaves a bank takes exactly those slots of a word shared with other groups (seed entry bit 33 and slot masks, gated at stage 10), so all 512 groups can be live.
     - Model cases of 512 one-route groups; bench run ``groups``: 512 one-route /24 and then /32 groups looked up on all four pipes, the 513th block ``NO_GROUP``.
   * - S3
     - VSS bumps offset by 25 um from the VDD grid gave twice the bumps that a 50 um array holds, so static drop was judged with twice the real sources.
     - medium
     - VDD and VSS bumps alternate on one 50 um grid; those positions are signoff's sources.
     - Top IR run (T5), with each partition counted at the 56.25 mW of its own run: VDD 5.51%, VSS 5.24% against 1.6%, worst at ``u_pipe3``. The bump positions are as planned; the straps over the partitions are too thin (run T5 record).
   * - C1
     - The chain walk placed a new route last while the store puts it at the head, so a shared ``DELETE``, which finds a leaf's slot from its place in the stored chain, cleared the wrong slot: after SET A, SET B and DELETE B, A was lost and B still answered.
     - high
     - Every walk goes in the committed order: a new route first, a changed route in its own place.
     - Bench run ``shared`` (SET, SET, DELETE; next-hop change then DELETE); model case ``shared``, which also shows the failure with the old order.
   * - C2
     - The moves of a join did not commit their records, so a second move into the same word wrote the first one's new slot empty, and a later short route rewrote a moved group's seed entry from its stale record and returned another group's next hop.
     - high
     - Each move commits its group record and owned bits before the next one starts; the interface note says that a ``NO_RANGE`` after a join leaves the moved groups at their new place.
     - Bench run ``join`` (records of the moved group read back through AHB); model self-test's full-table run, with lookups after every command.
   * - C3
     - The join's trigger counted the kept 32-word range as free, so either no join ran for a growing group or the join chose a window in the kept range and took it.
     - medium
     - A join is tried when no range is found outside the kept range, and a window never lies in an entirely free 32-word range.
     - Bench run ``capacity`` (only the kept range free: a new group gets ``NO_RANGE``, a 32-word group is rebuilt into it).
   * - C4
     - A same-size rebuild could take the last free 32-word range, after which every next-hop change and re-added route in a full table was rejected.
     - medium
     - A shared next-hop change is rewritten in place, a ``DELETE`` never needs room, and every rebuild must leave an aligned 32-word range free; only a 32-word group may build in the last one.
     - Bench run ``capacity`` (``DELETE`` and next-hop changes in the full table); the bench's store check holds one aligned 32-word range free after every command.
   * - C5
     - The shrink rule and the shared-word rule disagreed for a 2-word group down to four leaves, and for a 4-word group of four and four.
     - medium
     - One ordered rule: a shared word when the larger bank has at most four leaves, else half the size; a word range can keep four or fewer leaves when the shrink finds no room.
     - Bench run ``shared`` (a ``DELETE`` back to a shared word); model self-test.
   * - C6
     - The join chose its window without asking whether its groups could move, so a command could fail where another window would have served.
     - low
     - Not fixed: a trial placement of every window's groups costs a full search per window. The specification says that only one window is tried.
     - Churn figures in the capacity note count such failures.
   * - C7
     - The hit rule did not exclude empty leaves, so a key whose tag is 0 could hit an empty slot.
     - low
     - A leaf hits only with a non-zero next hop, as stage 10 already required.
     - Bench run ``shared`` (keys on the zero tag of empty slots).
   * - C8
     - The capacity note and this table still described the earlier design (224 groups, no join).
     - low
     - Rewritten from the model's new figures.
     - Capacity note, made by ``model/churn.py`` and ``model/cases.py``.
   * - C9
     - The owned-slot bits (2,048 flops) and their searches were left out of the top's derived size.
     - low
     - Trial synthesis repeated; the derived sizes give the new count.
     - Specification, "Derived sizes".
   * - C10
     - The /0 time held only for 16 short routes; with the store full of short routes it is about eight times longer.
     - low
     - The specification gives the time as a function of the short-route count and its worst case.
     - Specification, "Short routes".
   * - C11
     - The derived rebuild time at two and four lanes was stated the wrong way round.
     - low
     - The derived sizes give the unit bench's measured times.
     - Engine unit bench at two, four and eight lanes.
   * - E1
     - The new flops of a unit, hung on the nearest existing clock leaf, add 30 to 45 fF to it. Its registers arrive later at SS, where ``clk_core`` skew has 11.3 ps of margin, hold into them at FF gets worse, and the leaf stretches.
     - high
     - The ECO stage and its cloned leaves were retired before the stage's clock check passed (ECO 1 stage trials). Release 1.1 is built from its sources, and the new flops are clocked by the top's clock tree like every other register.
     - The top's sign-off (``setebos_lpm``): ``clocks`` and ``slack`` in every mode at SS and FF. ``make flat-timing``, ``make macro-lead`` and ``make port-clock`` on the new final databases.
   * - E2
     - The nearest leaf may be gated. ``group_count`` on a leaf whose gate is shut in ``ST_COMMIT_END`` misses its update, and scan shift, with every gate open, does not show it.
     - medium
     - The counters and the other new registers take plain enables on the ungated ``clk_core`` and ``clk_fabric``, with no clock gate in the RTL above them, so the tree cannot put them under one.
     - The top's sign-off (``setebos_lpm``): ``equiv`` (each register's clock) and bench run ``seed_cases`` (generated churn, counts after every command) in ``gatesim`` on the synthesized and final netlists.
   * - E3
     - Resets were not swept over the result transfer: no core reset in the core cycle of ``result_send``, no fabric reset in the ``clk_fabric`` cycle of ``result_arrival``, no BIST ended by ``trst_n``. The completion sweep met 3 of the 12 relative phases of the clocks, which repeat every 10 ns (12 core and 5 fabric cycles).
     - medium
     - Core and fabric resets, alone and together, at 10 ns, from a random route set drawn for the run and a command that changes all three counts, in each core cycle from ``result_valid`` to the acknowledge's return, each checking ``OCCUPANCY`` and the next completion against the model. A BIST ended by ``trst_n``. The completion sweep over 12 core cycles.
     - Bench runs ``resets`` (the reset sweep over the transfer), ``bist`` (BIST ended by ``trst_n``) and ``updates`` (completion sweep over 12 core cycles), on RTL and in the top's gate-level runs.
   * - E4
     - ``occupancy_held``, reset by ``core_crossing_rst_n``, changed without a send, so a core reset just before the fabric's load could leave ``OCCUPANCY`` half cleared.
     - low
     - ``occupancy_held`` has no reset, since it is loaded only on a send and read only after one. The interface note says that a read of ``RESULT`` or ``OCCUPANCY`` in the ``clk_fabric`` cycle in which a core reset asserts is undefined, and the bench skips that cycle.
     - Bench run ``resets``, whose sweep asserts the core reset in every core cycle of the transfer and reads ``OCCUPANCY`` as 0 or the whole old value.
   * - E5
     - Cells added after the release's global connection (new logic, leaf buffers, hold buffers, fillers) have no VDD or VSS connection.
     - low
     - The ECO stage was retired. The new cells are placed by the top's own flow and take their supplies from its global connection rules like every other cell.
     - The top's sign-off (``setebos_lpm``): ``grid`` (every supply pin on a supply net) and ``lvs``.
   * - E6
     - The generated case file was planned in ``tb/``, although the project's own test inputs belong in ``tests/cases/``.
     - low
     - The commands and the model's counts go in ``tests/cases/occupancy_churn.svh``, committed and generated by ``model/occupancy_cases.py``. The bench includes it from there.
     - ``make model`` (in CI) generates the file again and fails when it differs. Bench run ``seed_cases`` plays it.
   * - E7
     - ``ID`` and ``IDCODE`` were unchanged, so a driver could tell release 1.0 from 1.1 only by a bus ERROR at 0x034.
     - low
     - ``ID`` reads 0x4C50_4D02 from release 1.1 on, and ``IDCODE`` is unchanged.
     - The reset-value check after every power-up in each bench run, and bench run ``tap_ahb`` (``IDCODE`` still 0x15E7_0001).
