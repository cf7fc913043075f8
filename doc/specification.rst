Setebos-LPM specification
=========================

Setebos-LPM looks up IPv4 destinations for four switch pipes at 1.2 GHz in ASAP7. Each pipe
has a hardened lookup partition, ``lpm_pipe``, which takes a 32-bit key and a 16-bit handle
every core cycle and returns a 12-bit next-hop index 12 cycles later. The top level,
``setebos_lpm``, holds the AHB-Lite port on the fabric clock, the update queue, the master
route store, the rebuild engine that writes the pipes' tables, the TAP and the BIST control.
Ports, registers, codes and ordering rules are in the interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - lookup partition (x4)
     - ``lpm_pipe``
     - core
     - 12-stage pipeline, eight SRAMs, write buffer, post-reset clear, March C- engine
   * - AHB slave
     - ``lpm_ahb_slave``
     - fabric
     - registers, command push, store read request, interrupt
   * - update queue
     - ``lpm_cmd_fifo``
     - fabric to core
     - 16-entry asynchronous FIFO with Gray pointers
   * - master store
     - ``lpm_store``
     - core
     - route and link macros with their wrappers
   * - rebuild engine
     - ``lpm_engine``
     - core
     - command execution, group scan, chain walks, seed search, range allocation, word emission, occupancy counts
   * - seed lane (``SEED_LANES``)
     - ``lpm_seed_lane``
     - core
     - leaf counters of one seed on both banks; its hashes also serve the word gather during emission and in-place rewrites
   * - core link
     - ``lpm_core_link``
     - core
     - core end of the result and store-read handshakes, and the status levels sent to the fabric
   * - write broadcast
     - ``lpm_broadcast``
     - core
     - tap registers on the north strip and a credit counter for each pipe
   * - TAP
     - ``lpm_tap``
     - ``tck``
     - 1149.1 controller, instruction register, IDCODE, BIST_CTRL, BIST_STATUS
   * - BIST control
     - ``lpm_bist_ctrl``
     - core
     - start edge, abort, status for all 34 macros, top March C- engine
   * - reset control
     - ``lpm_reset_ctrl``
     - all
     - reset synchronizers and cross-domain reset copies, test-mode bypass

Tables
------

A group covers one /12 block (address bits 31:20) that holds at least one /24 or /32
route. The first stage is indexed by the block number. Its 4,096 entries of 16 bits lie four
to a word in four 256x64 macros: entry *e* is in macro ``e[11:10]``, word ``e[9:2]``, bits
``16*e[1:0]+15`` to ``16*e[1:0]``.

.. list-table:: First-stage entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - group: bits 8:0 hold a group number
   * - 14:12
     - zero
   * - 11:0
     - next hop when bit 15 is clear (the longest route of length 0 to 12 that covers the block, or 0)

.. list-table:: Seed entry (512 groups, group *g* in macro ``g[8]``, word ``g[7:0]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - seed of the /24 bank
   * - 9:5
     - seed of the /32 bank
   * - 17:10
     - bucket base (word number, a multiple of the range size)
   * - 20:18
     - log2 of the range size, 0 to 5 (1 to 32 words)
   * - 32:21
     - default next hop: the longest route of length 0 to 12 that covers the block, or 0
   * - 33
     - shared word: the range is the one word at the base, and bits 3:0 and 8:5 are slot masks

A bank word holds four leaves of 32 bits, leaf *j* (slot *j*) in bits ``32j+31`` to
``32j``: a tag in bits 31:12 and a next hop in bits 11:0. A leaf with next hop 0 is empty.
The /24 bank's tag is address bits 19:8 zero-extended to 20 bits; the /32 bank's tag is
address bits 19:0. A tag appears at most once in a group. A leaf hits when its tag equals the
key's and its next hop is not 0.

A group has one of two kinds of range:

- A *word range* (bit 33 clear) is 2 to 32 words, the same words in both banks, aligned to
  its size. Every slot of those words is the group's.
- A *shared word* (bit 33 set, size field 0) is one word address, shared with other groups.
  The group owns the slots of the /24 bank word that are set in bits 3:0, and the slots of
  the /32 bank word that are set in bits 8:5; bits 4 and 9 are zero. A bank in which the
  group has no leaf has an empty mask. A slot belongs to at most one group.

A group rebuilt with at most four leaves in each bank gets a shared word, so a word range is
never one word. A word range can still hold four leaves a bank or fewer after deletes, when
its shrink found no room. Up to eight groups can share a word address, since the two banks'
slots are allocated apart. Within a shared word, a group's leaves of one bank sit in the
slots of its mask from the lowest up, in chain order.

A lookup of address *a* reads first-stage entry ``a[31:20]``. If it is a next hop, that is
the result. If it points to group *g*, the seed entry gives seeds, base, size and masks;
each bank reads word ``base | (hash & (size - 1))`` (the base is a multiple of the size, so
this is the sum; a shared word has size 1), compares the four tags, and counts a hit only in
a slot that the group owns: every slot for a word range, the slots of the bank's mask for a
shared word. The result is the /32 hit, else the /24 hit, else the group's default next hop.
Because a shared word's leaves are gated by the masks, a tag of another group in the same
word never hits, also when it is equal to the key's.

Hash
----

The hash is linear over GF(2). Its key is the group-local address: bits 19:8 for the /24
bank (12 bits), bits 19:0 for the /32 bank (20 bits). It gives a 5-bit word offset *h*
from a 5-bit seed *s*:

- seeds 0 to 7 select bits: ``h[i] = key[i + t]`` with ``t = s`` for the /24 bank and
  ``t = 2s`` for the /32 bank, so aligned runs of consecutive prefixes fill words exactly;
- seeds 8 to 31 are pseudo-random: ``h[i]`` is the parity of ``key & row(bank, s, i)``.

``row(bank, s, i)`` is made by a 32-bit xorshift (``x ^= x << 13; x ^= x >> 17;
x ^= x << 5``), run three times from ``x = 0x9E3779B9 * (1 + (bank << 12 | s << 4 | i))`` modulo 2^32
(bank 0 is /24, bank 1 is /32), then masked to the key width; a zero row is replaced by
``1 << i``. The module ``lpm_hash`` is shared by the pipes and the engine's seed lanes, and
the reference model computes the same rows.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - key, handle and valid registered at the south pins; write token inserted in an idle slot
   * - 1
     - first-stage address (bits 31:20) through the wrapper mux into the macro input register
   * - 2
     - first-stage macro read (only the addressed macro enabled)
   * - 3
     - word registered, entry selected and decoded
   * - 4
     - seed-table address into its input register (chip enable only for a group)
   * - 5
     - seed-table read
   * - 6
     - seed entry registered; the 32 candidate offsets of each bank registered, computed from the key
   * - 7
     - candidate selected by the seed, masked, ORed with the base, into both bank input registers; slot enables of both banks registered
   * - 8
     - bank reads
   * - 9
     - bank words registered
   * - 10
     - four tag compares in each bank, each gated by its slot enable and by a non-zero next hop; hit and next hop registered
   * - 11
     - /32 hit over /24 hit over the default or first-stage next hop; result registered at the south pins

The handle and the group bit travel with the key. The group bit gates both banks' hits and
the seed and bank chip enables, so a block without a group never returns another group's
leaf and spends no bank power.

Table writes
~~~~~~~~~~~~

The write buffer holds two writes. When ``key_valid`` is low at stage 0, the buffer is not
empty and no token is in flight, the slot carries a write token. The token reaches the
stage that writes its table (stage 1 for the first stage, 4 for the seed table, 7 for the
banks), where the macro input register takes the write instead of a read, and ``wr_done``
pulses one cycle later. Only one token is in flight at a time, so writes are done in arrival
order. Under the workload (keys on 127 of 128 cycles) a pipe completes one write every
128 cycles.

Clear and BIST
~~~~~~~~~~~~~~

After ``rst_n`` is released, and when ``bist_start`` falls, the pipe writes zero to address
0 to 255 of all eight macros at once (256 cycles). During the clear and while
``bist_start`` is high, keys give no result and writes are ignored.

A rising edge of ``bist_start`` runs March C- on the eight macros at once:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, with all-zero and all-one
data. A read is compared three cycles after it is issued. That is 2,560 cycles.

Rebuild engine
--------------

The engine runs one command at a time. It reads the store through the route and link
macros' wrappers (three cycles from address to registered data) and writes the pipes
through the broadcast. A command changes the store only after every table write for it is
done, so a rejected command leaves the route set and every lookup result unchanged; only the
moves of a failed join stay, each with its group record. The one exception is a short
route, whose group-record defaults are updated word by word with the seed entries; a short
route can no longer be rejected once its first walk has passed, so the outcome is the same.

Store organisation
~~~~~~~~~~~~~~~~~~

Every stored route has an index 0 to 2,047. Routes of one group form a chain through the
link macro's next field, and routes of length 0 to 12 form the short chain, whose head is
held in an engine register. A route whose next field points to itself ends its chain. New
routes go at the head of their chain. The group record (interface note, "Store reads")
holds the seed entry copy, the in-use bit, the chain head and, in its last slice, a copy of
the shared bit and the base, so that the groups of one shared word are found by reading one
slice a group. The group's block number is taken from its head route's prefix, and leaf
counts are made during each chain walk. The engine counts stored routes, so a full store is
seen at once; the free index itself is found by a scan of the route macro's valid bits at
commit, and a new route takes the lowest free index.

Steps
~~~~~

- *Group scan* reads every record's in-use bit and head, and each used head's prefix, one
  group a cycle (about 520 cycles). It finds the group of a block, the lowest free group
  (0 to 511), and the groups of the other three blocks in the same first-stage word.
- *Short walk* walks the short chain and finds, for the four blocks of one first-stage word,
  the longest covering route (three cycles a route).
- *Chain walk* walks a group's chain with the command's edit applied, in the order that the
  chain will have after the commit: a new route comes first, since it will be the head, a
  changed route comes in its own place with its new next hop, and a deleted route is
  skipped.
- *Seed search* walks the edited chain once for each batch of ``SEED_LANES`` seeds
  (seeds ``k*SEED_LANES`` and on). Lane *i* counts, for its seed, the leaves that fall in
  each word of both banks, with 3-bit saturating counters. The /24 seed is the lowest seed
  whose /24 counts are all at most 4, and likewise for /32; the two are chosen apart. A bank
  with no leaves takes seed 0.
- *Emission* writes every word of a new word range, empty ones too: one chain walk a word
  gathers that word's leaves in both banks, in chain order.
- *Shared emission* writes both bank words at one shared word address. A *resident scan*
  reads the last record slice of every group (about 520 cycles, and a few more for each
  resident, since the scan resumes after each one's walk) and walks the chain of each
  other group whose shared word is that address, placing its leaves in its own slots; the
  group being placed is walked with the edit applied and placed in its slots. Slots that no
  group owns are written empty.

In-place update
~~~~~~~~~~~~~~~

For a /24 or /32 route in a group with a word range, the engine first tries the group's
current seeds and range. A ``DELETE`` or a next-hop change always fits. A new route fits
when its word holds three leaves or fewer. The engine then rewrites only that word, which is
atomic to lookups.

In a group with a shared word, a leaf's slot follows from its place among the group's leaves
of its bank in the stored chain: the *k*-th such leaf from the head is in the *k*-th lowest
set bit of the mask.

- A next-hop change is rewritten in place: a shared emission at the group's own word, with
  the leaf in its own slot and the new next hop. The bank word write is atomic to lookups.
- A ``DELETE`` that leaves the group at least one leaf writes only the seed entry, with the
  deleted leaf's slot taken out of its mask. The other leaves keep their slots, since they
  keep their order in the chain. The slot is freed 16 cycles after every pipe has
  acknowledged the seed entry; its stale leaf stays in the word, where no mask covers it.

Neither needs new room, so a ``DELETE`` and a next-hop change are never rejected.

Rebuild
~~~~~~~

Any other change is a rebuild into new room, made before the old room is given up: the new
leaves are written where no lookup reads them, the seed entry is switched, and the old room
is freed 16 cycles after every pipe has acknowledged the switch. The room depends on the
edited leaf set, with *n* the larger bank's leaf count:

- With *n* at most 4 (a new group, a new route in a shared word, or a ``DELETE`` that brings
  a word range down to four leaves a bank), the group takes a shared word: exactly as many
  slots in each bank as it has leaves there, at a word address other than its current one.
  No seed search is needed.
- Otherwise it searches seeds at the smallest word-range size *S* of at least two words with
  ``4S`` at least *n*, which may be below the group's current size. If one bank has no seed
  after all 32, *S* doubles; past 32 words the command is rejected with ``NO_SEED``. It then
  takes the lowest aligned range of *S* free words, a word being free when none of its eight
  slots is owned.

Every rebuild must leave an aligned 32-word range entirely free. A rebuild may take room in
the last such range only when its own old room is a whole 32-word range, which becomes the
free range after the switch. This keeps room for the copy
of a 32-word group, which cannot be placed anywhere else, so a change to such a group is
never rejected for want of room. A smaller group whose new room is not found outside the kept
range gets ``NO_RANGE``. The engine then emits the words, waits for every pipe's credits,
writes the seed entry, waits again, and for a new group writes the first-stage word.

After a ``DELETE`` in a word-range group of *S* words, the engine tries one shrink, in this
order: a shared word when *n* is at most 4, else a rebuild at *S*/2 words when *S* is 4 or
more and *n* is at most *S*. If the shrink finds no room or no seed, it rewrites in place. The
last route of a group removes the group: the first-stage word returns to the block's default
next hop, then the range or the slots are freed and the record cleared.

Room for a shared word
~~~~~~~~~~~~~~~~~~~~~~

The engine keeps one owned bit for each slot of each bank (1,024 a bank). A shared request
for *n24* and *n32* slots takes the lowest word that already has an owned slot and has at
least *n24* free slots in the /24 bank and *n32* in the /32 bank, and otherwise the lowest
free word outside the kept 32-word range. In the chosen word it takes the lowest free slots
of each bank. Filling words that are already in use first keeps whole words free for word
ranges. Its current word is never chosen, so the old leaves stay readable until the switch.
When no word has room, the command is rejected with ``NO_RANGE``.

Joining free words
~~~~~~~~~~~~~~~~~~

Ranges are aligned, so free words that are scattered do not make a range. When a rebuild
finds no aligned range of *S* free words outside the kept 32-word range, the engine joins
free words before it gives up:

1. It chooses the aligned *S*-word window with the fewest words in use (the lowest such
   window on a tie), among the windows that hold at least one free word, hold no word range
   of *S* words or more, and do not lie in an entirely free 32-word range. With no such
   window, the command is rejected with ``NO_RANGE``.
2. A group scan finds every group whose room lies in the window. Each one is moved, in group
   order, with the rebuild steps above: its leaf set and seeds are kept, and its new room is
   taken outside the window under the same reserve rule. A move commits its own group record
   (seed entry copy and base) and owned bits before the next move starts, so the resident
   scans and the short-route steps that follow read where each group now is. Its old room is
   freed after the switch. Lookups stay correct during every move, since each is a copy and a
   switch.
3. The window is then free, and the command takes it.

A shrink after a ``DELETE`` never joins; it rewrites in place instead, so a ``DELETE`` is never
rejected.

A move that finds no room ends the command with ``NO_RANGE``. The moves already made stay:
each leaves the tables and its record consistent, and the route set and every lookup result
are unchanged. Only one window is tried, so a join can fail where another window would have
served. A core reset or BIST during a join ends it like any other command.

Short routes
~~~~~~~~~~~~

A route of length *L* from 0 to 12 covers ``2^(12-L)`` blocks. For each first-stage word
that holds an affected block, in increasing order, the engine runs a group scan and a short
walk with the edit applied, writes the seed entry of every group in the word whose default
changes, waits for the credits, and writes the whole first-stage word. A /0 change visits
all 1,024 words; with *m* short routes stored that is about 1,024 x (520 + 3m) cycles, plus
one write slot for each written word (at most 1,536 writes, each up to 128 cycles under the
full workload). With 16 short routes that is about 0.75 ms; with the store full of short
routes (2,047 besides the /0) it is about 5.8 ms.

Resets
------

Each asynchronous reset has its own synchronizer in every domain that it clears (unscanned
flip-flops with asynchronous assertion and two-stage synchronized release). Logic uses
synchronous reset. Every register of the rebuild engine and of its range, gather and seed-lane
units that holds a value from one cycle to the next is reset, so that no value left unknown at
power-up reaches the sequencer's next state, even through logic that reads it only in other
states. Registers without reset hold data that a reset valid bit, pointer or state qualifies:
the update queue's words, the crossings' held values, the broadcast's write words, the SRAM
wrappers' registers, and the partition's lookup pipeline and write-buffer slots. The AHB slave's address-phase and response registers also read the
``rst_fabric_n`` pin itself, so that a transfer taken in the two ``clk_fabric`` edges before
the synchronizer releases the slave waits for the release instead of being lost, while one
taken during the reset is ignored (interface note, "AHB-Lite port"). In ``test_mode`` the
reset pins bypass the synchronizers. The core reset
and the fabric reset both clear both ends of the update queue and of every handshake
between the two domains, so no pointer is left half reset. The minimum low time of
``rst_core_n`` and ``rst_fabric_n`` is 10 ns, which gives both synchronizers of the other
domain at least two ``clk_fabric`` edges with the reset asserted. ``trst_n`` acts
asynchronously on the TAP (10 ns minimum). The effect of each reset alone is tabled in the
interface note.

After a core reset the top zeros both store macros (2,048 cycles) and each pipe its eight
macros (256 cycles), and the engine starts with an empty short chain, owned-slot bitmaps
with every slot free, and a store count of 0.

BIST and TAP
------------

The TAP and its data registers run on ``tck`` and reset asynchronously on ``trst_n``, so the
TAP is in Test-Logic-Reset even with ``tck`` stopped. They are not scanned. As IEEE 1149.1
requires, the instruction and the BIST enable are written on the falling edge of ``tck`` in
Update-IR and Update-DR. A flag (``test_reset``) is set on the rising edge that enters
Test-Logic-Reset, because ``tck`` may stop right after it. The enable and the flag cross to
the core through a two-flip-flop synchronizer each, and the core takes the enable only while
the flag is low. The TAP clears the enable on the falling edge that follows, and the flag
falls only on a later rising edge, so the two never combine into a start. The edge detector
after them resets to 1.

BIST status crosses back to ``tck`` as a synchronized done bit that qualifies the fail bits.
The fail bits are loaded while their engine reports done (``top_fail`` in ``lpm_bist_ctrl``,
``tap_bist_fail`` in the broadcast's pipe taps) and are kept through a core reset, which clears
the engines' own. They therefore change only when a later run is done, which needs a new start
through the TAP, and they stay those of the finished run while the synchronized done bit falls
two ``tck`` edges after the core's.

The top engine runs March C- on both 2048x39 macros (20,480 cycles). Each pipe runs its own
engine on its eight macros.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 833 ps
     - pipes, queue read side, store, engine, BIST
   * - ``clk_fabric``
     - 2 ns
     - AHB-Lite slave, queue write side
   * - ``tck``
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous. The block has no clock mux or divider. Every crossing
between them goes through ``lpm_sync`` (two flip-flops), either as a Gray pointer, as a
level, or as a toggle that qualifies data held stable on the other side.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_fabric``
     - Case analysis
   * - ``func``
     - 833 ps
     - 2 ns
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_enable`` free (timed)
   * - ``capture``
     - 833 ps
     - 2 ns
     - ``test_mode`` = 1, ``scan_enable`` = 0
   * - ``bist``
     - 833 ps
     - 2 ns
     - ``test_mode`` = 0, ``scan_enable`` = 0

In shift the chip's clock controller drives ``clk_core`` and ``clk_fabric`` from one scan
clock, aligned at the pins, and the shift constraints time them as one synchronous pair, so
the hop through each lockup latch between the fabric and core segments is checked for setup
and hold. ``scan_enable`` is high at every shift edge, but the shift constraints leave it
free, so that its paths to the scan flops, the clock gates and the scan gates are timed with
40% of the 10 ns period outside. No at-speed mode times it, so the chip leaves dead cycles
around each capture (integration notes, "Scan"). ``tck`` is 40 ns in every mode. The TAP and
the reset synchronizers are not scanned.

Scan
----

Each level has eight chains. Chip chain *i* runs from ``scan_in[i]`` through top segment *i*,
then chain *i* of ``u_pipe0`` to ``u_pipe3`` in turn, and back along the north strip to
``scan_out[i]``. Both ends are gated by ``scan_enable``. The RTL has an AND gate in front of
each of ``u_pipe0``'s scan inputs, so that the top segment's last flop, which toggles with
functional data, leaves the partition's scan input low in mission mode, and stitching moves
the gate's data input from ``scan_in[i]`` to the end of the top segment. A gate and a buffer
drive each ``scan_out[i]`` port. Every partition chain ends in a lockup
latch, and every top segment has one where it passes from the fabric domain to the core
domain and before it leaves the top. Chains are stitched by placement after global
placement and balanced within 5% of their level's mean length. No chain ends on a
synchronizer's first stage. Clock gates take ``scan_enable`` as their test enable.

Three exceptions inside one clock rest on this structure, and ``make exception-proofs``
checks it on the final netlists of both levels. Yosys reads the kit's combinational cells
with their Liberty functions, ties the mode's pins and propagates the constants; flops,
latches, clock gates, macros and the partition stay as boxes, and a check passes only when no
path is left.

- The false setup path to a partition's ``scan_out`` outside shift. With ``scan_enable`` at 0
  and ``test_mode`` at 0 or 1, every scan flop's SE is 0, a partition's ``scan_in`` reaches
  only SI pins, and the top's ``scan_out`` is 0, so ``scan_out`` is never read.
- The shift mode's hold cuts between ``clk_core`` and ``clk_fabric`` into data pins, and the
  removal cut into the reset synchronizers. In shift every flop on either clock is a scan
  flop with SE at 1 or an unscanned synchronizer stage, every chain input is driven by chain
  elements only, and a reset synchronizer stage reaches nothing but its next stage.

That the kit's scan flop ignores SI with SE low and D with SE high is proved from its
Liberty next-state function, and ``make exception-proofs-cases`` shows each check failing on
an edited netlist.

The ``bist`` mode holds the wrappers' BIST select at 1 through ``bist_level`` in the
partition and ``bist_active`` at the top. The select is that register (at the top) or its OR
with the clear (in the partition, where the clear drives address and data), so a March
access reaches a macro only in the state that the mode describes. The case analysis also
hides no path: the functional mode sets no case analysis on either register and times every
path through the wrappers at the same 833 ps. Note that a March engine left running when
BIST ends early runs on with the select at 0, where its accesses reach no macro; the next
start restarts it and clears its fail bits.

Floorplan
---------

.. code-block:: text

    north  +--------+------------ 12 um strip: broadcast taps, BIST, scan return, clk_core trunk -------+
           | top    |  +---------+  ch  +---------+  ch  +---------+  ch  +---------+                   |
    west   | column |  | u_pipe0 | <=12 | u_pipe1 | <=12 | u_pipe2 | <=12 | u_pipe3 |                   |
    AHB,   | store, |  |         |  um  |         |      |         |      |         |                   |
    TAP,   | engine |  +---------+      +---------+      +---------+      +---------+                   |
    scan   |        |  9.7 um band of top rows: lookup port buffers                                    |
           +--------+-----------------------------------------------------------------------------------+
    south            key0/nh0         key1/nh1         key2/nh2         key3/nh3

The partitions are placed R0 in a row, pipe 0 at the west end, with channels of at most
12 um (set to 6.48 um between partitions and 8.64 um to the store column, which the
placement grid makes 6.59 and 8.61 um; the Power section gives the reason). Their lookup pins are on the south edge, under which a band of top rows holds the
top's port buffers. Their write and BIST pins are on the north edge, next to the tap
registers in the north strip. The west column holds the two store macros, the engine and
the AHB and TAP logic; its height sets the die's. The row of partitions stands as high as
keeps the north strip within 12 um (10.53 um, with 9.45 um of rows), and the band under it
takes the rest (9.72 um of rows).

The ``clk_core`` pin is on the north edge over the pipes. The west column's registers and
clock gates hang on a root buffer of their own at the head of the channel between the store
column and ``u_pipe0``, reached along the north strip, so that no clock net crosses a
partition. Global routing took such nets round ``u_pipe0`` on M2, 150 to 200 ps late. The
core registers and clock gates over the partitions, most of them the broadcast taps in the
north strip, hang on one root for each partition, placed in the strip over its centre, so
that a tap's gated and ungated registers share a local tree. With a single tree along the
strip the tree builder left the taps' ungated registers 120 ps behind their gated
neighbours, on leaf nets up to 210 um long. After the trees are built, each root gets one
delay chain at its input that brings its registers' mean up to the common target, leaf
nets that still spread over more than 60 um are split into groups of at most 40 um with a
buffer each, and the leaves are then balanced. The partitions and the store macros leave the
register tree and are fed from the pin by their own drivers and delay chains, so that each
partition's port registers land within 20 ps of the top's mean register arrival and the
store clock pins arrive 30 to 50 ps ahead of it (the fakeram views ask for 50 ps of hold).
Inside a partition the fakerams hang on a driver of their own at the clock pin, with a chain
of buffers at each macro, and arrive 30 to 50 ps ahead of the partition's registers.

The tree steps set these chains on placement estimates at the slow corner. A chain of one
buffer size and threshold flavour scales with the corner differently from the register tree,
the more so where a long wire makes up much of its delay, so the ECO stage of each level sets
the chains' sizes and flavours again on the routed and extracted database, for a lead within
the window at both SS and FF.

In a partition the first-stage and seed macros stand along the west and east edges and the
two bank macros in the north middle, flush with the core edges. Every fakeram has its pins
on its left edge, so macros on a west edge are mirrored to face the standard cells. The
port registers and the compare logic sit in the southern rows.

Power
-----

The partition's grid ends on M6, where its supply pins are. The top joins them with M7
straps, under an M8 and M9 mesh. VDD and VSS bumps alternate on one 50 um grid (44 bumps
on the 550 by 170.91 um die, 22 a rail), so a rail's nearest bumps are 70.7 um apart on a
diagonal and each rail has half the sites of the array. The array is centred on the die in y.
In x its first column stands at 32.8 um, where the partition centre farthest from a bump
column is nearest to one (11.35 um): sign-off's drop analysis draws each partition's current
at the middle of its M6 supply pins, which span its width, and the drop at a partition grows
with its centre's distance from a column (run T8: 1.68% at ``u_pipe3``, 19 um from one, and
1.12% at ``u_pipe1``, 0.3 um from one). The channels between partitions are 6.48 um for the
same reason, since they set how far the four centres spread over the 50 um pitch; the channel
between the east store macro and ``u_pipe0`` stays at 8.64 um. Static drop is linear in current, so
the 3% limit at 1.25 times the workload power is 2.4% at the workload power, shared as 1.6%
for the top and 0.8% for a partition, at SS. The workload is all four pipes looking up on
127 of every 128 cycles while the engine rebuilds groups, with 3 mW for each SRAM.

The four partitions draw about 225 mW of the top's 245 mW, and the kit gives M7, M8 and M9
the same sheet resistance (0.4 ohm per square), so the top layers are filled as far as
their rules allow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width (um)
     - Pair pitch (um)
     - Share of the layer for each rail
   * - M7
     - vertical
     - 0.608 (under the kit's 0.64 um maximum)
     - 2.16
     - 28%
   * - M8
     - horizontal
     - 2.0 (the kit's maximum)
     - 6.0
     - 33%
   * - M9
     - vertical
     - 2.0 (the kit's maximum)
     - 6.25
     - 32%

Wires of M8 and M9 wider than 1 um need 1 um of spacing, which sets their pitch. M7 carries
almost no signal wiring at the top and M8 and M9 carry none. A pair of M9 straps is centred
on each bump column, so three straps of each rail lie under every 20 um pad. Each pad is
modelled as five points on each of those straps, and signoff takes the points as its
sources. The first grid, with 0.544 um M7 straps every 10.8 um and 1.6 um M8 and M9 straps
every 10.8 um and 50 um, gave 5.5% of drop at the partitions in run T5; this grid with the
array centred on the die gave 1.68% (run T8), and with the array and channels above 1.46% on
VDD and 1.37% on VSS (run T11).

Derived sizes
-------------

The plan estimated 22,000 cells for each partition and 17,000 of the top's own at four seed
lanes. Trial synthesis (the flow's Yosys run at the slow corner, all cells counted, partition
as a black box at the top) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``SEED_LANES``
     - Cells
     - Without buffers and ties
   * - ``lpm_pipe``
     - 
     - 7,493 (first synthesis), 7,937 (current)
     - 
   * - ``setebos_lpm``
     - 4
     - 23,651
     - 20,844
   * - ``setebos_lpm``
     - 3
     - 22,926
     - 20,304
   * - ``setebos_lpm``
     - 2
     - 20,824
     - 18,535
   * - ``setebos_lpm``, shared words and joining
     - 2
     - 32,110
     - 28,873

``SEED_LANES`` is therefore 2, the setting nearest 17,000. The third and fourth lanes added
2,100 and 700 cells in these runs; each lane has about 200 counter flops. Seed search walks
each group's chain once for every two seeds. The engine unit bench (``make engine-unit``,
with a different random command set at each setting) measured a mean rebuild at 32 words of
13,400 cycles at two lanes, 11,300 at four and 9,900 at eight.

Shared words and joining added about 11,300 cells to the top. The owned-slot bitmaps are
2,048 flops with their write multiplexers, about 6,100 cells, and their chunked reads about
1,300; the searches for a shared word and a join window, the window count and the new engine
states make the rest. The top stays within its size limit (twice the planned 17,000, and
1.5 times that for the synthesized netlist).

The planned sizes are corrected to these figures. A partition holds about 8,300 placed
cells, not 22,000: its 7,900 cells with 1,906 flops fill the pipeline, wrappers and write
buffer, and nothing was left out of the plan's function. Its outline is 100.98 by 149.58 um,
set by the north row of four macros with their channels and by 52% utilization. The top holds
about 21,000 cells, and the die is 550 by 170.91 um, set by the store column's height and the
row of four partitions.

.. list-table:: Final sizes at RTL freeze
   :header-rows: 1

   * - Level
     - Outline
     - Standard-cell area
     - Macro area
     - Placed cells
     - Utilization
     - Run
   * - ``lpm_pipe``
     - 100.98 x 149.58 um (15,105 um2)
     - 1,530 um2
     - 6,368 um2
     - 10,853
     - 53.65%
     - P12
   * - ``setebos_lpm``
     - 550 x 170.91 um (94,000 um2)
     - 5,030 um2
     - 4 partitions, 2 store macros
     - 34,387
     - 78% with the partitions
     - T19

RTL freeze was declared again at commit 4d2af7c, which completes the shared words and joining
(the partition's part is commit afb11ee), and release 1.0 was built from it. The first freeze,
at commit 9400b9b, held through runs P5 to P8 and T6 to T18. The runs after the new freeze (P9
to P12 and T19) asked for no RTL change. After it, an RTL change needs a reason from a report,
a review or a failing test. Release 1.1 changes ``rtl/`` from commit defead4 on, starting with
``OCCUPANCY`` ("Table occupancy"), and is laid out in run R6: the partition's figures are
unchanged, and the top's standard cells come to 5,113 um2 (the table gives run T19's). At 52% utilization the partition's standard
cells and macros (7,898 um2) ask for a core of 15,190 um2; the outline gives 14,835 um2
(53.65%), within the budget's 2 points. The outlines are the limits' goals: at most 15,400 um2 for the partition
and 95,000 um2 for the top.

Table occupancy
---------------

The engine keeps three counts of the tables, which software reads in one AHB register,
``OCCUPANCY`` at 0x034: the routes in the store, the groups in use and the free bucket words,
as the last completed command left them (interface note, "Table occupancy"). The register
came with release 1.1, whose ``ID`` reads 0x4C50_4D02, so that a driver can tell the releases
apart without a bus error at 0x034. ``IDCODE`` is unchanged. The counters only observe the
engine and change no command's outcome or table write.

Counts
~~~~~~

==============  ================================================  ==========================
Field           Register                                          Changes
==============  ================================================  ==========================
``ROUTES``      ``route_count[11:0]`` in ``lpm_engine``           in ``ST_COMMIT_END``, +1 on a ``SET`` of a new route, -1 on a ``DELETE``
``GROUPS``      ``group_count[9:0]`` in ``lpm_engine``            in ``ST_COMMIT_END``, +1 with ``new_group``, -1 with ``removal``
``FREE_WORDS``  ``free_words[8:0]`` in ``lpm_engine_ranges``      on every write of the owned-slot bitmaps
==============  ================================================  ==========================

``ST_COMMIT_END`` is the last state of every command that ends with ``OK``, and it raises
``result_valid`` on the edge that updates both counters. Rejected commands never reach it, nor
do the moves of a join, which commit their records but return to the join scan. The in-use bit
of a record is set only by a new group's commit and cleared only by a removal's, and every
engine reset (core reset, BIST entry) clears ``group_count`` and is followed by the store
clear, so the counter always equals the number of records in use.

A bitmap update reads the base word of its room in update step 2 (``pick_24``, ``pick_32``)
and writes one value (``write_24``, ``write_32``) to every word of the room one cycle after
step 3. In that cycle ``free_words`` falls by the room's size (``1 << write_log2``) when the
base word had no owned slot and gets one, rises by it in the opposite case, and otherwise
stays. For a word range this rests on every word being in its base word's state, which holds
because a range is taken only on free words and released whole. The counter resets to 256,
and a flag (``update_write``), set only in the cycle after step 3, keeps the reset's zero
write of the bitmaps out of the count.

The last bitmap write of a command lands about 30 cycles before ``result_valid`` rises. Two
assertions in the RTL state the range rule at every update and that no update is in flight
while ``result_valid`` is high. The moves of a join that ends in ``NO_RANGE`` stay, so
``FREE_WORDS`` can change on that code while the other two fields do not. The reference model
computes each field from its tables (valid store entries, records in use, and 256 less the
words that live seed entries cover), and its invariant check compares them with
``route_count`` and the owned bitmaps after every command.

Capture and crossing
~~~~~~~~~~~~~~~~~~~~

The counts ride the result handshake, so ``OCCUPANCY``, ``RESULT`` and the completed count
change on one ``clk_fabric`` edge:

- The engine drives ``occupancy[30:0]`` = {``free_words``, ``group_count``, ``route_count``},
  steady in ``ST_RESULT``, where it neither serves a store read nor updates a bitmap.
- ``lpm_core_link`` loads ``occupancy_held[30:0]`` on ``result_send``, with
  ``result_code_held``. It has no reset. It is loaded only on a send and read only after one,
  so no reset can change it while the fabric loads it.
- ``lpm_ahb_slave`` loads ``occupancy_last[30:0]`` on ``result_arrival``, with
  ``result_last``. It is cleared by ``fabric_crossing_rst_n`` and while ``core_ready_sync``
  is low, which wins over an arrival.

As for ``result_code_held``, the data is stable from the toggle of ``result_request`` until
the fabric has taken it, at least two ``clk_fabric`` edges later. A core reset reaches the
fabric end of the crossing at once, so a read of ``OCCUPANCY`` in the ``clk_fabric`` cycle in
which it asserts is undefined, as for ``RESULT``, and reads 0 from the next cycle on. The
top's sign-off configuration lists ``u_core_link.occupancy_held`` with ``result_code_held`` as
one qualified crossing, and the core-to-fabric bound of the functional, capture and BIST
constraints (``set_max_delay 833 -ignore_clock_latency``) covers these paths.

Logic and timing
~~~~~~~~~~~~~~~~

=====================  ==================================  =====  ==============
Unit                   Registers                           Flops  Clock
=====================  ==================================  =====  ==============
``lpm_engine``         ``group_count``                     10     ``clk_core``
``lpm_engine_ranges``  ``free_words``, ``update_write``    10     ``clk_core``
``lpm_core_link``      ``occupancy_held``                  31     ``clk_core``
``lpm_ahb_slave``      ``occupancy_last``                  31     ``clk_fabric``
Total                                                      82
=====================  ==================================  =====  ==============

Each of these registers takes a plain enable on the ungated clock of its domain, with no
clock gate above it, so a counter never misses an update behind a shut gate. They are clocked
by the top's tree like every other register, and with their logic they add about 1% to the
top's standard-cell area. The AHB read multiplexer takes ``OCCUPANCY`` as register 13, and the
decode maps numbers 0 to 13 (``in_map``).

The deepest new core path, about 12 levels into ``free_words``, is shallower than the ranges
module's window count (a 32-bit population count), which met 833 ps at SS in release 1.0. The
read data and the decode add a gate or two on AHB paths, which have 2,000 - 900 - 25 =
1,075 ps each way inside the block. Hold on the new paths is repaired with the rest of the
top's.

Scan chains
~~~~~~~~~~~

The 82 flops are scan flops like the rest, and stitching by placement puts each one in a top
segment of its own domain: ahead of the fabric-to-core lockup latch for ``clk_fabric``, after
it for ``clk_core``. ``occupancy_held`` has no reset, so it is unknown after power-up until
the first send. It reaches no output before then, because ``occupancy_last`` is cleared by
``fabric_crossing_rst_n`` and loads only on an arrival.

Verification
~~~~~~~~~~~~

The checks sit in the bench runs that already make the traffic. The top's sign-off runs them
on RTL and on the synthesized and final netlists, with mutants and coverage, and scan shift
and the four-state reset take in the new flops on the final netlists.

- Generated churn (``seed_cases``). ``model/occupancy_cases.py`` writes
  ``tests/cases/occupancy_churn.svh``, commands over 24 blocks with rebuilds, shrinks,
  removals, shared ``DELETE`` slot releases, joins and a ``NO_RANGE`` after moves, each with
  its code and the model's counts. The run plays it under lookup traffic and checks ``RESULT``
  and every field of ``OCCUPANCY`` after each command. ``make model`` writes the file again
  and fails when it differs from the committed one.
- Every run. ``ROUTES`` and ``GROUPS`` must match the bench's route set after every result,
  and ``FREE_WORDS`` the words that the records cover (at least 32) wherever the store is read
  back. The reset values after each power-up include ``ID`` 0x4C50_4D02 and ``OCCUPANCY`` 0.
- Resets (``resets``). Each reset alone in mid-traffic and mid-rebuild, with ``OCCUPANCY`` 0
  in the first cycle after it ends and through the clear. A sweep then asserts the core reset,
  the fabric reset and both, for 10 ns, in each core cycle from ``result_valid`` to the
  acknowledge's return (the cycles of ``result_send`` and ``result_arrival`` included). It
  starts from a random route set drawn once for the run, since each step must meet the same
  handshake timing, and uses a command that changes all three fields. ``OCCUPANCY`` must read
  0 or the whole old value, except in the ``clk_fabric`` cycle in which a core reset asserts,
  which the bench skips. The next completion must give the model's counts, after a fabric
  reset including a dropped result.
- BIST (``bist``). Reads during BIST and the clear return 0, and a first /24 route loaded
  after BIST reads 1 route, 1 group and 255 free words. One BIST is ended by ``trst_n``
  instead of a ``BIST_CTRL`` write.
- Completion (``updates``). ``OCCUPANCY`` is read in every ``clk_fabric`` cycle across a
  completion, moved one core cycle at a time over 12 core cycles, which meets every phase of
  the clocks (they repeat every 10 ns, 12 core and 5 fabric cycles). Every read must be the
  whole old or the whole new value, and a ``RESULT``, ``OCCUPANCY``, ``RESULT`` triple with
  equal counts must give that command's counts.
- AHB (``tap_ahb``). 0x034 is read-only and ignores writes, 0x038 and 0x03C get ERROR, and
  ``IDCODE`` reads 0x15E7_0001.
- The engine unit bench (``make engine-unit``) compares the new output after every command
  with counts from its own route set and table images.
