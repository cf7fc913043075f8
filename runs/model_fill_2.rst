M2: table fill under live updates, five placement rules
=======================================================

The bucket fill that the requirements expect is a table-level figure under live updates, so
we measured one in the reference model before any RTL: random routes are loaded until the
first rejection, then 3,000 steps each delete a random stored route and insert a new one of
the same kind, and the figure is the mean of the leaves held at each rejection, over five
tables, as a share of the leaf slots (capacity note, "Fill under live updates"). Made by
``python3 model/churn.py --seeds 5 --steps 3000 --jobs 4`` at commit 3e80e89 (43 s on four
processes).

.. list-table:: Random mixed /24 and /32 tables, share of the 2,048 leaf slots
   :header-rows: 1

   * - Blocks
     - A0, earlier design
     - A1, shared words
     - A2, shared words and joining (specified)
     - A3, sizes of 3 x 2^k words
     - A4, reserve of the largest live range
   * - 32
     - 42%
     - 41%
     - 43%
     - 51%
     - 48%
   * - 64
     - 43%
     - 43%
     - 45%
     - 54%
     - 51%
   * - 128
     - 40%
     - 49%
     - 49%
     - 37%
     - 55%
   * - 256
     - 24%
     - 56%
     - 56%
     - 48%
     - 60%
   * - 512
     - 14%
     - 66%
     - 66%
     - 66%
     - 73%

Shared words lift tables of many small groups, where the earlier design stopped at 224
groups. Joining adds 1 to 3 points where groups are large and nothing where they are small;
most joins under churn fail because a word range in the window finds no aligned room. A3
and A4 were measured only: A3 needs a wider size code, more hash rows and a multiplier in
the pipe's stage 7, and loses where unaligned ranges fragment the banks; A4 changes the copy
reserve with the route set and would need another review. A2 is kept.

No rule reaches 80%. The hash fill of random sets in 16- and 32-word ranges (49 to 69%), the
sizing of a range for the larger bank, range doubling, the 32-word copy reserve and sets of
one length set the ceiling; the miss stands in ``signoff/pending`` with these figures.

The first run of the model followed the specification as first written, before its review,
and placed a new route last in a shared word; its mask delete then cleared the wrong slot
(``python3 model/cases.py --case shared`` still shows 2 of 2 lookups wrong with that order).
The figures above are from the model after the review's fixes.
