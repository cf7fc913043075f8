Bucket fill and route capacity
==============================

A group's /24 and /32 leaves sit four to a word in one of two kinds of room. A group with at
most four leaves in each bank has a shared word, where it owns only the slots in its masks
and up to seven other groups own the rest. A larger group has a word range of 2 to 32 words,
the same words in both banks, and needs one seed a bank that leaves no word with more than
four leaves. How full the banks get therefore depends on the hash family, on the shape of the
route set and on how rooms are allocated under live updates. We measured all three with the
reference model.

Fill per range size
-------------------

For every range size and route-set kind, ``model/fill.py`` draws 4,000 sets in a fixed order
of leaves and finds, for each set, the largest number of leading leaves that some seed of the
32 places. The tables give the fill (leaves over four times the range size) that 99% of sets
reach, with the 50% point in parentheses. Only one bank is measured, because the engine
chooses the two banks' seeds apart. The structured kinds are:

- aligned /24 run: consecutive /24 routes from a start aligned to the run's size, as a /17
  or longer prefix expanded into /24 routes;
- /22 and /20 blocks as /24: whole /22 (4 routes) or /20 (16 routes) expansions at random
  places in the /12 block;
- consecutive /32: host routes from a random start;
- /32 stride: host routes at a fixed step, a power of two from 2 to 256 or any step from 2
  to 64.

The hash did not change with shared words, so the figures below, made by
``python3 model/fill.py`` (38 s on one core), still hold. The 1-word column now describes a
shared word, which needs no seed::

   fill at which 99% of sets place (50% in parentheses), leaves / (4 x words)
   route set            bank         1 word       2 words       4 words       8 words      16 words      32 words
   random /32           /32     100% (100%)   100% (100%)    88% ( 94%)    72% ( 81%)    59% ( 69%)    49% ( 59%)
   random /24           /24     100% (100%)   100% (100%)    88% ( 94%)    72% ( 81%)    59% ( 69%)    50% ( 59%)
   aligned /24 run      /24     100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)
   /22 blocks as /24    /24     100% (100%)   100% (100%)   100% (100%)   100% (100%)    81% ( 94%)    69% ( 81%)
   /20 blocks as /24    /24     100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)    88% (100%)
   consecutive /32      /32     100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)
   /32 stride 2^k       /32     100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)
   /32 stride 2-64      /32     100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)   100% (100%)

Random route sets fall short of 80% fill at 8 words and above. At 16 words 99% of random
sets reach 59% and half of them 69%, and at 32 words 49 to 50% and 59%, which is what 32
independent random matrices give. Aligned runs, consecutive hosts and strided hosts fill
every size completely through the bit-selection seeds 0 to 7. Sets built from whole /22 or
/20 expansions at random places lie in between.

The first row generator XORed the seed into the xorshift's start value and was linear in
the seed, so random sets reached only 47% and 39% at 16 and 32 words. Multiplying the start
value instead made the rows independent at no cost in logic. That was the first attempt at
raising the fill.

Capacity of one group
---------------------

.. list-table::
   :header-rows: 1

   * - Route set
     - Leaves per bank at 32 words
     - Routes per group
   * - aligned runs, consecutive or power-of-two strided hosts
     - 128
     - 256 (128 /24 and 128 /32)
   * - random, placed by 99% of sets
     - 64 (/24), 63 (/32)
     - 127
   * - random, placed by 50% of sets
     - 75
     - 150

A group can never hold more than 128 leaves in a bank, and only structured sets reach that
bound. A route that cannot be placed at 32 words is rejected with ``NO_SEED`` and the group
keeps its routes. Past about 60 random leaves in a bank a group is at risk of ``NO_SEED``.

Capacity of the table
---------------------

Each bank has 256 words, or 1,024 leaf slots, so both banks together hold 2,048 leaves, as
many as the store holds routes. The rules that decide how much of that a live table uses are:

- All 512 groups can be live. A group of one to four leaves a bank takes only the slots it
  needs, so 512 one-route groups take 128 words. ``NO_GROUP`` is the limit for small groups.
- A word range takes its words in both banks, and its size is set by the larger bank. A group
  whose routes are all of one length leaves the other bank's half of its range empty.
- Sizes are powers of two and ranges are aligned. A group that passes 4S leaves in a bank
  doubles its range.
- A rebuild places the new room while the old one is still held. To keep room for the copy
  of a 32-word group, every rebuild must leave an aligned 32-word range free, counting the
  room it frees; only a 32-word group may build in the last one. So 32 words of 256 are
  never used for leaves.
- Free words that are scattered do not make a range. Joining moves the groups out of the
  window with the fewest used words, and fails when a moved word range finds no aligned room
  outside the window. A failed join is rejected with ``NO_RANGE``.

Routes of length 0 to 12 take store entries but no bucket words.

Loads to the first rejection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We loaded the model with routes in random order until the first rejection, five loads a row,
with ``python3 model/cases.py --case table``::

   routes                         blocks  placed (min)  placed (mean)  first rejection
   random /24 and /32             8       689           718            NO_RANGE=5
   random /24 and /32             16      742           839            NO_RANGE=5
   random /24 and /32             32      956           990            NO_RANGE=5
   random /24 and /32             64      960           1039           NO_RANGE=5
   random /24 and /32             128     1042          1060           NO_RANGE=5
   random /24 and /32             256     1171          1181           NO_RANGE=5
   random /24 and /32             512     1365          1406           NO_RANGE=5
   random /24 only                8       368           393            NO_RANGE=5
   random /24 only                32      543           566            NO_RANGE=5
   random /24 only                128     647           661            NO_RANGE=5
   aligned /24 runs, /32 hosts    7       908           908            NO_RANGE
   aligned /24 runs, /32 hosts    8       1034          1034           NO_RANGE
   aligned /24 runs, /32 hosts    9       1160          1160           NO_RANGE

Before shared words and joining the same loads gave 909 to 957 mixed routes over 32 to 128
blocks and 523 over 256 blocks, where the 225th group was refused.

Fill under live updates
~~~~~~~~~~~~~~~~~~~~~~~

A load to the first rejection gives the best case, because every group is built in one
direction. A live table also deletes, and a shrink, a join or the reserve then leaves rooms
in places that a later insert cannot use. We therefore define the table-level fill as
follows:

- Routes of one kind are loaded in random order until the first rejection.
- The table is then churned for 3,000 steps. Each step deletes a random stored route and
  inserts a new random route of the same kind.
- At every rejected insert we take the /24 and /32 leaves held. The figure is the mean of
  those counts over all rejections of five tables, divided by the leaf slots of the banks
  that the kind uses (2,048 for mixed sets, 1,024 for sets of one length).

A rejection lowers the count by one, so under churn a table sinks to the level where
inserts are rarely refused, and the mean over rejections lies between the first rejection
and that level. We prefer it to the level at the end of the churn, which depends on the
number of steps, and to the first rejection, which no live table keeps. The mixed kinds draw
half /24 and half /32 routes over random blocks. Each structured kind draws from a fixed set
of 128 routes in each of 16 blocks (an aligned run of 128 /24 routes, 32 random /22
expansions, 8 random /20 expansions, 128 consecutive hosts, or 128 hosts at a step of 2 to
256), so the leaves held are a random subset of a structured set.

Attempts
~~~~~~~~

We measured five placement rules in the model:

- A0, no shared words and no joining (the earlier design, one-word ranges for small groups);
- A1, shared words only;
- A2, shared words and joining, as specified;
- A3, A2 with range sizes of 3 x 2^k words as well (3, 6, 12 and 24 words), measured only;
- A4, A2 with a copy reserve of the largest live word range instead of a fixed 32 words,
  measured only.

In A3 a range of 3 x 2^k words is aligned to 2^k words and its word offset is the top of
``hash8 * size``, where ``hash8`` is an 8-bit hash made with three more rows of the same
generator. A 5-bit hash spreads unevenly over 24 words, which is why the rows are added.

Made by ``python3 model/churn.py --seeds 5 --steps 3000 --jobs 4`` (43 s on four processes). The share
held at the first rejection of the load is in parentheses::

   routes               blocks slots               A0              A1              A2              A3              A4
   random /24 and /32   32     2048        42% ( 45%)      41% ( 45%)      43% ( 47%)      51% ( 52%)      48% ( 53%)
   random /24 and /32   64     2048        43% ( 47%)      43% ( 47%)      45% ( 51%)      54% ( 59%)      51% ( 57%)
   random /24 and /32   128    2048        40% ( 43%)      49% ( 51%)      49% ( 52%)      37% ( 53%)      55% ( 59%)
   random /24 and /32   256    2048        24% ( 25%)      56% ( 58%)      56% ( 58%)      48% ( 58%)      60% ( 64%)
   random /24 and /32   512    2048        14% ( 15%)      66% ( 68%)      66% ( 68%)      66% ( 68%)      73% ( 76%)
   random /24           64     1024        52% ( 57%)      53% ( 59%)      55% ( 63%)      58% ( 67%)      60% ( 67%)
   aligned /24 runs     16     1024        39% ( 42%)      40% ( 43%)      41% ( 45%)      45% ( 50%)      46% ( 51%)
   /22 blocks as /24    16     1024        39% ( 43%)      39% ( 43%)      40% ( 45%)      45% ( 48%)      46% ( 50%)
   /20 blocks as /24    16     1024        40% ( 44%)      40% ( 43%)      42% ( 47%)      44% ( 50%)      45% ( 49%)
   consecutive /32      16     1024        40% ( 43%)      39% ( 43%)      42% ( 47%)      47% ( 51%)      45% ( 50%)
   /32 stride 2^k       16     1024        39% ( 42%)      39% ( 43%)      41% ( 46%)      47% ( 51%)      46% ( 51%)

The same command prints the state of the banks at each rejection. Some of its lines for
random mixed sets under A2 (means over the rejections)::

   random /24 and /32   32   A2: free  36.0  ranges 220.0  fill  50%  shared   0.0  fill   0%
   random /24 and /32   128  A2: free  33.3  ranges 176.1  fill  52%  shared  46.6  fill  74%
   random /24 and /32   512  A2: free  32.0  ranges  22.8  fill  40%  shared 201.2  fill  80%
   aligned /24 runs     16   A2: free  40.1  ranges 215.9  fill  24%  shared   0.0  fill   0%

Here "fill" is leaves over the eight slots of each word, both banks counted.

Shared words are what lets a table of many small groups work at all: with 256 and 512 blocks
the earlier design stops at 224 groups, and A1 raises the figure from 24% and 14% to 56% and
66%. Joining (A2 against A1) adds 1 to 3 points for tables of 16 to 64 larger groups and for
the structured kinds, and nothing from 128 blocks up, where most groups are small. Most
joins under churn fail, because the window holds a word range that finds no aligned room
outside it. Sizes of 3 x 2^k words (A3) add 3 to 9 points for groups of 30 to 130 leaves,
nothing for small groups, and lose 12 points at 128 blocks, where the unaligned ranges
fragment the banks. A reserve sized to the largest live range (A4) adds 4 to 7 points where
no 32-word range is live (128 to 512 mixed blocks, 64 blocks of /24 routes).

We keep A2. A3 would need a 4-bit size code in the seed entry, which has no spare bit
(bits 33:0 are all used), three more hash rows, a multiplier by 3 and a shifter after the
seed select in stage 7, and an 8-bit adder for the base, since the base is no longer a
multiple of the size. All of it sits in the one stage that already selects, masks and ORs
the offset, for a gain that is not uniform. A4 is cheap in logic (the engine would track
the largest live range), but its reserve changes with the route set, so the guarantee that
a 32-word group can always be changed would need a new argument and another review. We
report it and leave it out of the specification.

Where the fill is lost
~~~~~~~~~~~~~~~~~~~~~~

The specified design (A2) holds 43 to 66% of the leaf slots under churn for random mixed
tables, and 40 to 55% of one bank for sets of one length. The best attempt for random mixed
tables, A4 with 512 small groups, reaches 73%. The buckets therefore stay below the 80% fill
that the requirements expect. The causes are:

- Hash fill of large groups. A random set fills a 16-word range to 59 to 69% and a 32-word
  range to 49 to 59%, and a range is sized for the larger bank. Word ranges under churn hold
  40 to 52% of their slots.
- Range doubling and alignment. A group that passes 4S leaves takes 2S words. Groups of one
  table grow at about the same rate, so they cross each size together.
- One-length sets. A word range takes both banks, so a group of /24 routes only leaves its
  /32 half empty, and such tables cannot pass 50% of both banks in any attempt.
- The reserve. 32 of 256 words (12.5%) are always kept free for the copy of a 32-word group
  (32 to 36 words free on average at a rejection).

The table-level figure we quote is therefore about 1,000 mixed /24 and /32 routes for random
tables of 32 to 256 groups, and about 1,350 for 512 small groups, with 2,048 routes as the
store's own limit.

Exhaustion cases
----------------

These were worked with ``python3 model/cases.py``. In the cases marked, the commands' writes
were applied one at a time to a copy of the tables, and every stored route was looked up
after each write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 512 one-route /24 groups, then a 513th block; the same with /32 routes
     - All 512 accepted and looked up correctly in 128 words; the 513th is rejected with
       ``NO_GROUP``.
   * - Two groups in one shared word whose /24 tags are equal, and whose /32 tags are equal
       (write by write)
     - Both groups in word 1 with masks 1/1 and 2/2; all four lookups return their own next
       hop.
   * - Three groups in one word; an insert, a delete and a next-hop change (write by write)
     - The insert moves its group to another shared word, the delete only clears a mask bit,
       and the next-hop change rewrites the word in place. No lookup was wrong after any
       write.
   * - 223 full-word shared groups (four /24 and four /32 routes each), those at odd words
       deleted, one more added, then a group of five /24 routes (write by write)
     - 144 words free but no aligned pair outside the kept 32 words. The fifth route needs a
       2-word range. With joining, one group is moved out of words 0 and 1 and the range
       takes them. Without joining the route is rejected with ``NO_RANGE``.
   * - Two-word ranges at words 4k+2, full shared words at 4k, words 4k+1 free, then a ninth
       /24 in the range at word 2
     - The range needs 4 words. Joining chooses words 0 to 3, but the 2-word range in it finds
       no aligned free pair outside, so the command is rejected with ``NO_RANGE``. The route
       store is unchanged.
   * - Seven groups of 65 aligned /24 routes and 32 groups of four, then all but one route of
       each large group deleted
     - The seventh large group stops at 16 words and 13 of the groups of four are refused
       (65 adds refused). The large groups shrink into shared words as routes leave (27 room
       changes). A fifth /24 in a group of four and a new group are then accepted.

The self-test, ``python3 model/lpm_model.py --selftest``, runs random command sequences
against an oracle, with lookups after every command, on the specified design, on a full
table that exercises joins, with the shrink off, and on the earlier design. It also checks
that 512 one-route groups of each length are accepted and the 513th is rejected with
``NO_GROUP``.
