B1: bench and mutants at the top
================================

``signoff run signoff/setebos_lpm.toml --only bench,mutants``, three runs.

First run (RTL at commit d18ab37, bench before its last fixes)::

   ERROR mutants  0 of 1 items passed, 254 s
     error run: with no mutant on, run test=workload of setebos_lpm_tb does not pass on the
     RTL as Yosys reads it: BENCH FAIL pipe 1 key 0a14ec61 gave next hop 00c, expected 012

The same runs passed on the RTL under Verilator, so Yosys read some construct differently.
We wrote each unit out of Yosys (``read_slang; proc; bwmuxmap; write_verilog``) and ran it
in the unit benches in place of its RTL: the partition passed, the engine failed, and
swapping its submodules one at a time isolated the word gather. A random comparison of
the gather against its Yosys netlist differed in 7,354 of 20,000 cycles: the second leaf
of a word was never written. The cause was the left-hand part-select
``word_24[32*count_24[1:0] +: 32]``, whose index Yosys sized to the select's own two bits,
so ``32*1`` wrapped to 0 and every leaf went to slot 0. The slot is now decoded in a loop
(commit f62913a), and the gather and its netlist agree over 20,000 random cycles.

Second run (commit f62913a)::

   PASS  bench   14 of 14 items passed, 302 s
   FAIL  mutants 1 of 2 items passed, 580 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors were a pipe's credit counter (a third write into a two-entry buffer, which
only shows when that pipe is slower than the others), the 2-word case of the range search,
the start size for 33 to 64 leaves, and stage-6 hash candidates of seeds that no group of
the bench used. The bench gained a busy-pipe phase for each pipe, checks of group sizes and
of growth into a freed pair, and groups built on chosen seeds.

Third run (commit 892e2b7)::

   all: 26 of 30 caught (86.7%, bar 85%); control: 17 of 20 (85%, bar 70%)

Still surviving: the /32 seed-25 candidate of pipe 2 in an offset bit above 0 (the bench's
seed-25 group has 2 words), the 2-word range label at a chunk offset other than 0,
``walk_nonempty`` in the engine, ``we_q`` in a wrapper's read flag (its only effect is an
output register reloaded after a write, which no lookup reads), the March sequencer's start
branch, the route count's decrement (seen only as an early ``STORE_FULL``) and the walker's
chip enable at the end of a chain (a harmless extra read). The nine runs take 28.8 s.
