Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it (area and pin counts, budgets across boundaries and corners, clock and
power plans, and the design's own hazards). A second reading of the plan added S1 to S3.
Each finding below was fixed in the plan or the specification, except where the fix column
says otherwise; the last column names the test or run that covers it and its state at the
commit that carries this table. Bench runs named there pass on RTL (runs/runs.rst, B1);
gate-level runs have not been made.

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
     - Bench run ``updates``: a block without a group whose next hop is 0x123 (an empty seed entry) and one whose next hop is 0x001 (live group 1). Group 291 itself cannot exist, since at most 224 groups with routes are live.
   * - R7
     - A core reset while pipe 0 had taken a new seed entry and pipe 3 had not left the pipes inconsistent for good; tables hold garbage at power-up.
     - high
     - Every core reset ends with a hardware clear of the store and the tables; keys are ignored until it is done.
     - Bench runs ``resets`` and ``reset_sweep`` (pass); gate-level runs from random and all-ones starts not run yet.
   * - R8
     - With ``tck`` stopped and ``trst_n`` low, a synchronized TAP reset never happens and BIST can start in mission mode.
     - high
     - TAP flops reset asynchronously on ``trst_n``; BIST starts on a rising edge of the synchronized bit, the edge detector resetting to 1.
     - Bench run ``tap_reset``: ``tck`` stopped and ``trst_n`` low from power-up, no BIST, lookups normal; an all-ones start is left to the gate-level runs.
   * - R9
     - BIST started while the engine waited for credits hung the engine or let it write garbage afterwards.
     - medium
     - BIST entry aborts the engine and empties the queue; BIST exit runs the core-reset clear.
     - Bench run ``bist_midrebuild``.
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
     - A delete that leaves a group at a quarter of its range or less rebuilds it at half the size, and growth may not take the last free aligned 32-word range, which is kept for the copies of moves and shrinks. Joining scattered free words (compaction) is not built, so scattered free words still refuse growth.
     - Model run of the case (capacity note, "Exhaustion cases"); bench run ``updates`` shrinks a group.
   * - S2
     - Every group takes at least one word of 256, so only 256 of the 512 groups can be used; the 257th /12 block with a route is rejected.
     - medium
     - Not fixed: sharing one word between groups needs a new entry format and tag gating. With the copy reserve, 224 groups with /24 or /32 routes can be live; the capacity note states it, and ``NO_GROUP`` cannot occur.
     - Model run of the case (225th one-word group refused); bench run ``capacity`` fills the bank with one-word groups and sees ``NO_RANGE``.
   * - S3
     - VSS bumps offset by 25 um from the VDD grid gave twice the bumps that a 50 um array holds, so static drop was judged with twice the real sources.
     - medium
     - VDD and VSS bumps alternate on one 50 um grid; those positions are signoff's sources.
     - Top IR run (T5), with each partition counted at the 56.25 mW of its own run: VDD 5.51%, VSS 5.24% against 1.6%, worst at ``u_pipe3``. The bump positions are as planned; the straps over the partitions are too thin (run T5 record).
