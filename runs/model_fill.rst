M1: hash fill per range size
============================

``python3 model/fill.py`` measures, for each range size, the fill at which a random or
structured route set still finds a seed that puts at most four leaves in every word.

First result, with the row generator as first specified (start value
``0x9E3779B9 ^ (bank << 12) ^ (s << 4) ^ i``)::

   route set            bank   4 words      8 words      16 words     32 words
   random /32           /32    75% ( 94%)   62% ( 78%)   47% ( 62%)   39% ( 52%)
   random /24           /24    75% ( 94%)   62% ( 78%)   44% ( 62%)   38% ( 52%)

(fill reached by 99% of sets, 50% in parentheses). These were well below the 69% and 59%
that 32 independent random matrices give at 16 and 32 words.

Diagnosis: the xorshift is linear over GF(2), and the start value XORed the seed in, so
every row of seed *s* was seed 8's row XOR one mask that depends on *s* alone. All five
offset bits then flip together, and two keys that collide under one pseudo-random seed
collide under most of the others.

Fix: the start value is ``0x9E3779B9 * (1 + (bank << 12 | s << 4 | i))`` modulo 2^32, which
is not linear in the seed. The rows are constants, so the RTL costs nothing more. After the
fix (commit 0bf1fd8)::

   random /32           /32    88% ( 94%)   72% ( 81%)   59% ( 69%)   49% ( 59%)
   random /24           /24    88% ( 94%)   72% ( 81%)   59% ( 69%)   50% ( 59%)

The RTL rows (``lpm_pkg::hash_row`` under Verilator) and the model's rows were compared for
all 64 seeds and 5 rows of both banks and are equal. Random sets still fall short of 80%
fill from 8 words up; the capacity note states it.

The same commit added the 32-word copy reserve, after ``python3 model/cases.py`` showed that
a bank filled by seven 32-word groups and 32 one-word groups could neither shrink nor grow
any group.
