Bucket fill and route capacity
==============================

A group's /24 and /32 leaves sit four to a word in a bucket range of 1 to 32 words, the same
words in both banks. The engine needs one seed a bank that leaves no word with more than
four leaves. How full a range can be therefore depends on the hash family and on the shape
of the route set. We measured it with the reference model and derived the route capacity
from the result.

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

The figures below were made by ``python3 model/fill.py`` (38 s on one core)::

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

   leaves per bank placed by 99% of sets
   route set            bank         1 word       2 words       4 words       8 words      16 words      32 words
   random /32           /32               4             8            14            23            38            63
   random /24           /24               4             8            14            23            38            64
   aligned /24 run      /24               4             8            16            32            64           128
   /22 blocks as /24    /24               4             8            16            32            52            88
   /20 blocks as /24    /24               4             8            16            32            64           112
   consecutive /32      /32               4             8            16            32            64           128
   /32 stride 2^k       /32               4             8            16            32            64           128
   /32 stride 2-64      /32               4             8            16            32            64           128

Random route sets fall short of 80% fill at 8 words and above. At 16 words 99% of random
sets reach 59% and half of them 69%; at 32 words the figures are 49 to 50% and 59%, which
are the figures expected of 32 independent random matrices. Aligned runs, consecutive hosts
and strided hosts fill every size completely through the bit-selection seeds 0 to 7. Sets
built from whole /22 or /20 expansions at random places lie in between.

The first row generator, which XORed the seed into the xorshift's start value, was linear
in the seed: every row of one seed differed from seed 8's by one mask, so seeds 8 to 31
moved colliding keys together and random sets reached only 47% and 39% at 16 and 32 words
(99% of sets). Multiplying the start value instead makes the rows independent; the rows are
constants in the RTL, so the change cost no logic.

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

Each bank has 256 words, or 1,024 leaves, so both banks together hold 2,048 leaves, as many
as the store holds routes. Three rules keep a live table below that:

- Every group takes at least one word in both banks, even a group whose routes are all of one
  length.
- A rebuild places the new range while the old one is still held. To keep room for that copy,
  a group that grows (or a new group) may not take the last free aligned 32-word range; moves
  and shrinks may. So 224 words serve growth and at most 224 groups with /24 or /32 routes
  can be live. The 225th is rejected with ``NO_RANGE``, and ``NO_GROUP`` (all 512 groups in
  use) cannot occur. A new group takes the lowest free number, so no group above 223 is ever
  made, and the second seed macro of each pipe (groups 256 to 511) is never written or read.
  Its write select is therefore untestable from the top (two partition mutants survive on it).
- Ranges are aligned to their size, so free words that are scattered do not make a range.
  Nothing joins them.

Routes of length 0 to 12 take store entries but no bucket words.

We loaded the model with routes in random order until the first rejection, five loads a row,
with ``python3 model/cases.py --case table``::

   routes                         blocks  placed (min)  placed (mean)  first rejection
   random /24 and /32             8       662           679            NO_RANGE=5
   random /24 and /32             16      738           792            NO_RANGE=5
   random /24 and /32             32      856           930            NO_RANGE=5
   random /24 and /32             64      923           957            NO_RANGE=5
   random /24 and /32             128     881           909            NO_RANGE=5
   random /24 and /32             256     496           523            NO_RANGE=5
   random /24 only                8       317           365            NO_RANGE=5
   random /24 only                32      475           510            NO_RANGE=5
   random /24 only                128     576           592            NO_RANGE=5
   aligned /24 runs, /32 hosts    7       904           904            NO_RANGE
   aligned /24 runs, /32 hosts    8       1028          1028           NO_RANGE

The table therefore holds about 900 random /24 and /32 routes spread over 32 to 128 blocks,
and about 500 to 600 when all routes are /24. We quote 900 mixed /24 and /32 routes as the
capacity for random tables, and 2,048 routes as the store's own limit. These figures are
below the 80% fill that the requirements expect of the buckets.

Exhaustion cases
----------------

These were worked with ``python3 model/cases.py``:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 300 /24 routes, each in its own /12 block
     - 224 accepted, the 225th and every later one rejected with ``NO_RANGE``.
   * - 224 one-word groups, then the groups at odd words deleted
     - 144 words free, scattered apart from the kept 32-word range. A fifth /24 in a one-word
       group is rejected with ``NO_RANGE``; a new one-route group is accepted.
   * - Seven groups of 65 aligned /24 routes and 32 groups of four, then all but one route of
       each large group deleted
     - Growth keeps 32 words free, so the seventh large group stops at 16 words and 16 of the
       small groups are refused. With the shrink after a delete, the large groups shrink to
       one word each (34 shrinks) through the kept range; a fifth /24 in a one-word group and
       a new group are then accepted, and 199 further one-route groups fit.
   * - As above without the shrink
     - No group shrinks; the fifth /24 and the new group are rejected with ``NO_RANGE``.
