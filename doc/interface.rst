Setebos-LPM interface
=====================

This note specifies what is seen at the ports and registers of ``setebos_lpm`` and of its
partition ``lpm_pipe``. The table formats, the hash and the update algorithm are in the
specification (sections "Tables", "Hash" and "Rebuild engine"); this note gives what a
verification engineer needs to predict every output from the inputs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.2 GHz (833 ps). Pipes, update queue read side, store, engine, BIST.
   * - ``clk_fabric``
     - in
     - Fabric clock, 500 MHz. AHB-Lite slave and the update queue write side.
   * - ``tck``
     - in
     - TAP clock, 25 MHz. May be stopped.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous. Minimum low time 10 ns with ``clk_core`` and ``clk_fabric`` running.
   * - ``rst_fabric_n``
     - in
     - Fabric reset, active low, asynchronous. Minimum low time 10 ns with ``clk_core`` and ``clk_fabric`` running.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous. Minimum low time 10 ns; ``tck`` may be stopped.

The three clocks are asynchronous to each other. Each reset is synchronized into every
domain that it clears; assertion takes effect at once and release is synchronized by two
flip-flops of the receiving clock. The 10 ns minimum covers two ``clk_fabric`` edges, so
that both ends of every crossing between the core and fabric domains see the reset.

What each reset clears is given under "Resets" below.

Lookup ports
------------

There are four lookup interfaces, one for each pipe ``P`` in 0 to 3. All are synchronous to
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``keyP_valid``
     - in
     - A key is presented in this cycle.
   * - ``keyP_addr[31:0]``
     - in
     - IPv4 destination address.
   * - ``keyP_handle[15:0]``
     - in
     - Packet handle, returned unchanged with the result.
   * - ``nhP_valid``
     - out
     - A result is presented in this cycle.
   * - ``nhP_index[11:0]``
     - out
     - Next-hop index of the longest matching route; 0 means no route.
   * - ``nhP_handle[15:0]``
     - out
     - Handle of the key that gave this result.

The port has no back-pressure. A key sampled with ``keyP_valid`` high at clock edge *n*
gives ``nhP_valid`` high at edge *n* + 12 with its handle, so the lookup latency is
12 cycles. Results leave in key order and one result is given for every accepted key.
``nhP_index`` and ``nhP_handle`` are 0 when ``nhP_valid`` is low.

Keys are not accepted (no result is given for them) while the pipe is in reset, during
its post-reset clear (256 cycles after the core reset is released), and while BIST is
active and during the clear that follows it. A key accepted before one of these events
starts either completes normally or is dropped; a dropped key gives no result.

The result for an address *a* is the next hop of the longest route in the route set that
covers *a*, where a route of length *L* covers *a* when its top *L* bits equal those of
*a*. Routes of length 0 to 12, 24 and 32 are stored. The route set seen by a lookup is
defined by the table writes that took effect before the lookup's slot (see "Ordering").

AHB-Lite port
-------------

The slave follows AMBA 3 AHB-Lite on ``clk_fabric``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[31:0]``
     - in
     - Byte address. Bits 11:0 select the register; bits 31:12 are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE and BUSY transfers get an OKAY response and have no effect.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Only 32-bit transfers (``3'b010``) are supported.
   * - ``ahb_hburst[2:0]``
     - in
     - Ignored; a burst is served as a series of single transfers.
   * - ``ahb_hprot[3:0]``
     - in
     - Ignored.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Previous transfer complete; an address phase is taken only when it is high.
   * - ``ahb_hreadyout``
     - out
     - Low only in the first cycle of an ERROR response.
   * - ``ahb_hresp``
     - out
     - ERROR when high.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the data phase of a read with an OKAY response.
   * - ``ahb_irq``
     - out
     - Interrupt, active high, level: ``|(IRQ_STATUS & IRQ_ENABLE)``.

The slave inserts no wait states in normal operation. An ERROR response takes two cycles:
``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high. A transfer is answered with
ERROR when any of these holds in its address phase:

- ``ahb_haddr[1:0]`` is not zero, or ``ahb_hsize`` is not ``3'b010``;
- the offset is not in the register map;
- it writes ``CMD_OP`` while the queue is full or the core is not ready (``STATUS.CORE_READY`` low);
- it writes ``STORE_INDEX`` while the core is not ready.

A transfer answered with ERROR has no effect. Writes to read-only registers are ignored
and answered with OKAY.

While ``rst_fabric_n`` is low, every transfer is ignored, and from the first ``clk_fabric``
edge of the reset on ``ahb_hreadyout`` is high and ``ahb_hresp`` low. The slave's own reset is
released through its synchronizer two edges after the pin, but a transfer taken in between is
held, not lost. We number the rising edges of ``clk_fabric`` from the first at which
``rst_fabric_n`` is high (e1, e2, and so on). What a master sees for a transfer whose address
phase is sampled at each edge, with the core ready and not in reset:

.. list-table::
   :header-rows: 1

   * - Address phase at
     - Outcome
   * - e1 or e2
     - The data phase is extended with ``ahb_hreadyout`` low until e4, and the transfer is then
       served. A read returns the register's reset value, with ``STATUS`` reading 0x0000_0004.
       A write of ``CMD_OP`` or ``STORE_INDEX`` gets ERROR at once instead.
   * - e3
     - Served without wait states. ``STATUS`` reads 0x0000_0004, and a write of ``CMD_OP`` or
       ``STORE_INDEX`` gets ERROR.
   * - e4
     - Served without wait states. ``STATUS`` shows the core's state, but a write of
       ``CMD_OP`` or ``STORE_INDEX`` still gets ERROR.
   * - e5 and later
     - Normal operation.

A transfer whose data phase is in progress when ``rst_fabric_n`` falls has no effect. The
release is asynchronous, so a pin that rises just before an edge can count as still low at
that edge, and everything above then moves one edge later. AHB-Lite releases the reset just
after a rising edge, where this cannot happen.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C50_4D02
     - Block identifier. Release 1.0 reads 0x4C50_4D01.
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - Core state, queue state and store read state.
   * - 0x008
     - ``CMD_PREFIX``
     - RW
     - 0
     - Prefix of the next command.
   * - 0x00C
     - ``CMD_NEXTHOP``
     - RW
     - 0
     - Bits 11:0: next hop of the next command. Bits 31:12 read 0.
   * - 0x010
     - ``CMD_OP``
     - WO
     - 0
     - A write issues a command (below). Reads return 0.
   * - 0x014
     - ``RESULT``
     - RO
     - 0
     - Bits 3:0: result code of the last completed command. Bits 31:16: number of completed commands, modulo 65,536.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 ``REJECT``: a command completed with a non-zero code. Bit 1 ``IDLE``: every issued command has completed.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 1:0 enable the bits of ``IRQ_STATUS``.
   * - 0x020
     - ``STORE_INDEX``
     - RW
     - 0
     - Bits 10:0: master store index. A write requests a read of both store macros at that index.
   * - 0x024
     - ``STORE_ROUTE``
     - RO
     - 0
     - Route macro bits 31:0 (the prefix) at ``STORE_INDEX``.
   * - 0x028
     - ``STORE_ROUTE_HI``
     - RO
     - 0
     - Route macro bits 38:32: bit 6 valid, bits 5:0 prefix length.
   * - 0x02C
     - ``STORE_LINK``
     - RO
     - 0
     - Link macro bits 31:0.
   * - 0x030
     - ``STORE_LINK_HI``
     - RO
     - 0
     - Link macro bits 38:32.
   * - 0x034
     - ``OCCUPANCY``
     - RO
     - 0
     - From release 1.1 on. Routes, groups in use and free bucket words after the last completed command ("Table occupancy").

Bits that the map does not name read 0, and writes to them are ignored.

``OCCUPANCY`` exists from release 1.1 on. Release 1.0 does not map offset 0x034, so
a read or write there gets the two-cycle ERROR response and has no effect, as at 0x038 and
0x03C in both releases. A driver tells the releases apart by ``ID``, which reads 0x4C50_4D01
in release 1.0 and 0x4C50_4D02 from release 1.1 on. ``IDCODE`` is the same in both releases.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``CORE_READY``
     - The core is out of reset, its clear is done and BIST is not active. Commands are accepted.
   * - 1
     - ``QUEUE_FULL``
     - The update queue holds 16 commands.
   * - 2
     - ``IDLE``
     - Every issued command has completed (issued count equals completed count).
   * - 3
     - ``STORE_READY``
     - The ``STORE_*`` data registers hold the read requested by the last ``STORE_INDEX`` write.
   * - 4
     - ``BIST_ACTIVE``
     - The core is in BIST or in the clear that follows it, until the engine is ready again.
   * - 31:5
     - reserved
     - Read 0.

``STATUS`` bits 0 and 4 are synchronized from the core domain, so they follow BIST entry and
the end of the clear by up to three ``clk_fabric`` cycles. A core reset reaches them at once.
From the ``clk_fabric`` cycle after the one in which ``rst_core_n`` falls, ``STATUS`` reads
0x0000_0004 (``CORE_READY`` 0, ``IDLE`` 1, ``BIST_ACTIVE`` 0), ``RESULT`` reads 0, and every
write of ``CMD_OP`` or ``STORE_INDEX`` gets ERROR. While ``CORE_READY`` is low, the issued and
completed counts (and so ``RESULT[31:16]``) are held at 0, and so is ``OCCUPANCY`` from
release 1.1 on.
``RESULT[3:0]`` keeps the last code through BIST.

Commands
~~~~~~~~

A write to ``CMD_OP`` pushes one command, made of ``CMD_OP``'s data with the values of
``CMD_PREFIX`` and ``CMD_NEXTHOP`` at that time, into the update queue.

.. list-table::
   :header-rows: 1

   * - ``CMD_OP`` bits
     - Field
     - Values
   * - 1:0
     - operation
     - 1 ``SET`` (add the route, or change its next hop if it exists), 2 ``DELETE``; 0 and 3 are rejected
   * - 13:8
     - prefix length
     - 0 to 12, 24 or 32; other values are rejected
   * - 31:14, 7:2
     - reserved
     - ignored

Prefix bits below the prefix length are ignored (taken as zero). Commands are executed in
queue order, one at a time. Each command ends with exactly one result, which increments
``RESULT[31:16]`` and sets ``RESULT[3:0]``. When more than one of codes 1 to 6 applies, the
lowest is given.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Done; the tables and the store hold the new route set.
   * - 1
     - ``BAD_OP``
     - Operation 0 or 3.
   * - 2
     - ``BAD_LENGTH``
     - Prefix length not in 0 to 12, 24 or 32.
   * - 3
     - ``BAD_NEXTHOP``
     - ``SET`` with next hop 0.
   * - 4
     - ``NOT_FOUND``
     - ``DELETE`` of a route that is not stored.
   * - 5
     - ``STORE_FULL``
     - ``SET`` of a new route with all 2,048 store entries in use.
   * - 6
     - ``NO_GROUP``
     - ``SET`` of the first /24 or /32 route of a /12 block with all 512 groups in use.
   * - 7
     - ``NO_RANGE``
     - The group needs new room and none is left after joining free words (specification, "Joining free words"): no word with enough free slots for a shared word, or no aligned range of free words for a word range. One aligned 32-word range is always kept free for the copy of a 32-word group.
   * - 8
     - ``NO_SEED``
     - No seed places the group's routes at the largest range size (32 words).

A command with a non-zero code leaves the route set in the store and every lookup result
unchanged, and sets ``IRQ_STATUS.REJECT``. Only a ``NO_RANGE`` after joining free words can
leave groups placed elsewhere, each with its group record brought up to date (specification,
"Joining free words"). ``IRQ_STATUS.IDLE`` is set when the completed count reaches the
issued count by a completion. A reset or BIST that clears the counts does not set it.

Store reads
~~~~~~~~~~~

A write to ``STORE_INDEX`` clears ``STATUS.STORE_READY`` and requests a read. The engine
serves the request between commands, so it sees the effect of every command completed
before it is served. When the data registers are loaded, ``STORE_READY`` is set. A second
``STORE_INDEX`` write before the first read is served replaces the request: the block
answers the first, then reads the latest index, and sets ``STORE_READY`` only for the latest.
A read pending when BIST starts is served after the clear that ends BIST, so it returns
zeros.

Store contents, for reads and for verification:

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - route
     - 38
     - valid
   * - route
     - 37:32
     - prefix length
   * - route
     - 31:0
     - prefix, host bits zero
   * - link
     - 38:27
     - next hop
   * - link
     - 26:16
     - next route of the same chain; a route that points to itself ends its chain
   * - link
     - 15:0
     - slice (index mod 4) of the group record of group index / 4

An entry that holds no route reads 0 in both macros, except link bits 15:0.

A group record is 64 bits, slice 0 lowest: bits 33:0 the group's seed entry, bit 34 in use,
bits 45:35 the chain head, bits 55:48 a copy of the base (seed entry bits 17:10), bit 56 a
copy of the shared bit (seed entry bit 33), and the other bits zero.

Table occupancy
~~~~~~~~~~~~~~~

From release 1.1 on, ``OCCUPANCY`` gives three counts of the state that the last
completed command left. They are taken in the core when the command's result is handed to
the fabric, and ``OCCUPANCY`` is loaded on the same ``clk_fabric`` edge as ``RESULT`` and the
completed count. A read therefore returns the three counts of one command. The states inside
a command, such as both copies of a group during a rebuild or a join half done, are never
shown.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Count
   * - 11:0
     - ``ROUTES``
     - 0 to 2,048
     - Valid entries of the master store, routes of every length.
   * - 21:12
     - ``GROUPS``
     - 0 to 512
     - Group records with the in-use bit set, which is the number of /12 blocks that hold a /24 or /32 route.
   * - 30:22
     - ``FREE_WORDS``
     - 0 to 256
     - Bucket word addresses none of whose eight slots (four in each bank) a group owns. Every word of a word range is in use, and a shared word is in use while any group owns a slot in it.
   * - 31
     - reserved
     -
     - Reads 0.

How a completed command moves the counts:

.. list-table::
   :header-rows: 1

   * - Result
     - ``ROUTES``
     - ``GROUPS``
     - ``FREE_WORDS``
   * - ``OK``, ``SET`` of a new route
     - +1
     - +1 for the first /24 or /32 route of a block, else unchanged
     - Follows the room taken and freed, up or down. Unchanged for lengths 0 to 12.
   * - ``OK``, ``SET`` of a stored route (next-hop change)
     - unchanged
     - unchanged
     - unchanged
   * - ``OK``, ``DELETE``
     - -1
     - -1 when the block's last /24 or /32 route goes, else unchanged
     - Unchanged or higher
   * - ``NO_RANGE``
     - unchanged
     - unchanged
     - Changed when the join moved groups before it gave up, since the moves stay
   * - Every other non-zero code
     - unchanged
     - unchanged
     - unchanged

``OCCUPANCY`` reads 0 until a command completes after the last reset of either domain, after
BIST, or after ``CORE_READY`` was last low. No real state reads 0, because an empty store has
256 free words and one aligned 32-word range is always kept free, so ``FREE_WORDS`` is 32 or
more after every completed command.

.. list-table::
   :header-rows: 1

   * - Event
     - ``OCCUPANCY``
   * - ``rst_core_n`` alone
     - Undefined in the ``clk_fabric`` cycle in which the reset asserts, as ``RESULT`` is ("Ordering"). 0 from the next cycle on, and held at 0 through the clear. The first command completed afterwards gives the counts of the routes loaded since.
   * - ``rst_fabric_n`` alone
     - 0. The core keeps its counts, including the effect of a command whose result the reset dropped, and the next completed command gives the counts of the whole store. A command with operation 0 reports them without a change to the tables, and completes with ``BAD_OP`` (so it sets ``IRQ_STATUS.REJECT``).
   * - ``trst_n`` alone
     - No effect, unless it ends BIST.
   * - BIST
     - 0 while ``CORE_READY`` is low, through BIST and the clear that follows it, until a command completes after BIST.
   * - ``CORE_READY`` low
     - Held at 0, cleared one ``clk_fabric`` cycle after the synchronized ``CORE_READY`` falls, as the completed count is. A result that arrives while it is low does not load ``OCCUPANCY``.
   * - Write
     - Ignored, OKAY response.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tms``
     - in
     - Test mode select, sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - Test data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Test data out, changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR.

The TAP controller follows IEEE 1149.1. The instruction register is 4 bits and captures
``4'b0001``. After ``trst_n`` or five ``tck`` cycles with ``tms`` high it selects ``IDCODE``.
The instruction and the BIST enable are updated on the falling edge of ``tck`` in Update-IR
and Update-DR. When the controller enters Test-Logic-Reset, the core leaves BIST as it does
when the enable is written 0, counted from the rising edge of ``tck`` that enters the state,
so no further ``tck`` edge is needed. The enable itself is cleared in that state.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length (bits)
     - Captured in Capture-DR
   * - ``IDCODE``
     - ``4'b0001``
     - Device identification, read only
     - 32
     - 0x15E7_0001 (version 1, part 0x5E70, bit 0 set)
   * - ``BIST_CTRL``
     - ``4'b1000``
     - BIST enable; Update-DR writes it
     - 1
     - The current BIST enable
   * - ``BIST_STATUS``
     - ``4'b1001``
     - BIST status, read only: bit 0 done, bits 34:1 fail (below)
     - 35
     - All zeros until the synchronized done bit is set, then bit 0 is 1 and bits 34:1 hold the fail bits
   * - ``BYPASS``
     - ``4'b1111`` and every other code
     - Bypass
     - 1
     - 0

Data registers shift least significant bit first. The block has no boundary-scan register,
so ``SAMPLE/PRELOAD`` and ``EXTEST`` are not provided.

``BIST_STATUS`` fail bits (a bit is set when that macro failed March C-):

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
   * - 1
     - master store, route macro
   * - 2
     - master store, link macro
   * - 3 + 8P + M
     - pipe P, macro M: M = 0 to 3 first-stage macros 0 to 3, 4 and 5 seed macros 0 and 1, 6 the /24 bank, 7 the /32 bank

BIST
~~~~

BIST starts on a rising edge of the BIST enable bit as seen by the core after
synchronization. The pipes see a change of the enable within five ``clk_core`` edges of the
``tck`` edge that writes it, and keys sampled from the sixth edge on give no result. The
edge detector resets to 1, so an enable bit that is high when a core
reset ends starts nothing: it must be written 0 and then 1. On entering BIST the engine
aborts its command without a result, the update queue is emptied, and lookups stop. All 34
macros run March C- at once. ``done`` is set when every engine has finished, and the fail
bits are valid from then on. The fail bits are kept through a core reset until a later run
finishes. A core reset clears ``done`` in the core at once, but the TAP sees it through its
synchronizer, so a ``BIST_STATUS`` capture on either of the first two rising edges of ``tck``
after the reset can still read done 1, and then with the fail bits of the finished run.
Later captures read all zeros. When the enable bit is written 0, the core leaves BIST and runs
the same clear as after a core reset. The tables and the store are empty afterwards.

March C- at 1.2 GHz takes 2,560 cycles in a pipe and 20,480 cycles at the top (about 17 us).

Scan and test ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, 0 while ``scan_enable`` is low.
   * - ``scan_enable``
     - in
     - Shift when high. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - High in scan shift and capture; the reset pins then bypass the reset synchronizers.

Both must be 0 in functional use and in BIST.

Partition ports (``lpm_pipe``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's core reset tree.
   * - ``key_valid``, ``key_addr[31:0]``, ``key_handle[15:0]``
     - in
     - Lookup key, as ``keyP_*``.
   * - ``nh_valid``, ``nh_index[11:0]``, ``nh_handle[15:0]``
     - out
     - Lookup result, as ``nhP_*``.
   * - ``wr_valid``
     - in
     - A table write is presented in this cycle.
   * - ``wr_table[1:0]``
     - in
     - 0 first stage, 1 seed table, 2 /24 bank, 3 /32 bank.
   * - ``wr_addr[9:0]``
     - in
     - First stage: bits 9:8 macro, 7:0 word. Seed table: bits 8:0 group. Banks: bits 7:0 word.
   * - ``wr_data[127:0]``
     - in
     - Whole word: first stage bits 63:0, seed entry bits 33:0, bank word bits 127:0; other bits 0.
   * - ``wr_done``
     - out
     - One-cycle pulse when a buffered write has been written to its table.
   * - ``bist_start``
     - in
     - BIST level: a rising edge starts March C-; a falling edge starts the clear.
   * - ``bist_done``
     - out
     - March C- finished; held while ``bist_start`` is high.
   * - ``bist_fail[7:0]``
     - out
     - Fail bit of each macro, numbered as in ``BIST_STATUS``; valid while ``bist_done`` is high.
   * - ``scan_in[7:0]``, ``scan_enable``, ``test_mode``
     - in
     - Scan.
   * - ``scan_out[7:0]``
     - out
     - Scan.

The write buffer holds two writes. The top keeps a credit counter for each pipe, reset to 2:
it sends a write only with a credit, and ``wr_done`` returns one. A write sent without a
credit is lost. While ``bist_start`` is high, and during the clear, writes are ignored and
the buffer is empty. A key or write sampled on the edge at which ``bist_start`` is first seen
high is not accepted, and every key and write token in flight is then dropped without a
result or ``wr_done``. Keys and writes are accepted again from the 257th edge after the last
edge with ``rst_n`` low, or after the first edge with ``bist_start`` low. ``bist_done`` rises
about 2,565 cycles after ``bist_start`` and falls one cycle after ``bist_start`` falls. The
pipe's start edge detector resets to 0; the top holds ``bist_start`` low through a core
reset. A pipe's clear zeros its eight macros in 256 cycles after ``rst_n`` is
released or ``bist_start`` falls; the top's own clear lasts 2,048 cycles, so the pipes are
always ready before the top accepts a command.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Pipes flushed (results of keys in flight are dropped), engine aborted without a result, update queue emptied from both sides, pending store read dropped, issued and completed counts cleared. Then the hardware clear: the store is zeroed (2,048 cycles) and each pipe zeros its tables (256 cycles). AHB registers in the fabric domain keep their values except ``RESULT``, ``STATUS``, the store data registers and, from release 1.1, ``OCCUPANCY``, which are cleared. BIST is left and does not restart.
   * - ``rst_fabric_n``
     - Every AHB register cleared, update queue emptied from both sides, pending store read dropped. The engine finishes the command it holds and drops its result. Lookups and tables are unaffected.
   * - ``trst_n``
     - TAP to Test-Logic-Reset, instruction ``IDCODE``, BIST enable 0. If BIST was active, the core leaves it and runs the clear. Five ``tck`` cycles with ``tms`` high have the same effect, from the rising edge that enters Test-Logic-Reset.

The block is in its empty state after power-up and any core reset: every lookup returns
next hop 0 once the pipe's clear is done.

Ordering
--------

Requests that can meet on one address or resource, and what happens:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a table write to the same word
     - A write uses an idle slot (``key_valid`` low at stage 0) and reaches its table at the stage where lookups read it, so writes and lookups are ordered by slot. A lookup sees every write whose slot came before its own, and none after. A bank word is written whole, so a lookup sees all of the old word or all of the new one.
   * - An in-place rewrite of a bank word (``SET`` or ``DELETE`` that keeps the seed and range)
     - Lookups before the rewrite's slot see the old route set, later ones the new one.
   * - A seed-entry switch (group moved to a new range or seeds)
     - The new range is written and acknowledged by every pipe before the seed entry is written; the old range is freed 16 cycles after every pipe acknowledges the switch, and a lookup reads its buckets 3 cycles after its seed entry. Every lookup sees either the old or the new route set.
   * - A new group or a removed group
     - The seed entry is written before the first-stage word that points to it, and a first-stage word stops pointing to a group before that group's range is freed.
   * - A short route (length 0 to 12)
     - Each affected group's seed entry (default next hop) is written before the first-stage words. During the update some blocks see the new default and others the old one; order between blocks is free.
   * - ``CMD_OP`` write while the queue is full
     - ERROR; the command is dropped; the queue is unchanged.
   * - ``CMD_OP`` write during BIST or during the clear
     - ERROR, since ``CORE_READY`` is low. A command accepted in the three fabric cycles before the core's BIST entry is seen may be discarded with the queue, without a result.
   * - ``STORE_INDEX`` write during a command
     - The read is served after the command; order against later queued commands is free.
   * - A read of ``RESULT`` or ``IRQ_STATUS`` in the cycle that a result arrives
     - Returns the old or new value (free). A write of 1 to an ``IRQ_STATUS`` bit in the cycle that the bit is set leaves it set.
   * - A read of ``OCCUPANCY`` in the cycle that a result arrives (release 1.1)
     - Returns the whole old value or the whole new value (free), never fields of two commands. ``OCCUPANCY``, ``RESULT`` and the completed count change on one ``clk_fabric`` edge, so when two reads of ``RESULT`` around a read of ``OCCUPANCY`` give the same count, ``OCCUPANCY`` holds the counts after that command.
   * - A read of ``OCCUPANCY`` during a command (release 1.1)
     - Returns the counts after the previous completed command.
   * - A read of ``OCCUPANCY`` as the core enters BIST (release 1.1)
     - Returns the last counts or 0 (free) up to the cycle in which ``STATUS`` first reads ``CORE_READY`` at 0, and 0 from the next cycle on while ``CORE_READY`` is low.
   * - A read of ``RESULT``, ``STATUS``, the store data registers or ``OCCUPANCY`` (release 1.1) in the ``clk_fabric`` cycle in which a core reset asserts
     - Undefined, because the reset reaches the fabric end of the result crossing at once, asynchronously to ``clk_fabric``. From the next cycle on ``RESULT`` and ``OCCUPANCY`` read 0 and ``STATUS`` reads 0x0000_0004.
   * - Two commands on one route
     - Executed in queue order.
   * - BIST started during a command
     - The engine aborts, the queue is emptied, no result is given for the aborted and queued commands, and the tables are cleared when BIST ends. Software reloads the routes.
   * - Core reset during a command or during BIST
     - As BIST entry: no result; the tables and store are cleared.
