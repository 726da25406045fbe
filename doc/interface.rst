.. ===========================================================================
.. interface.rst  FDE equalizer ports, registers and resets
.. ===========================================================================

========================
FDE equalizer: interface
========================

``fde_top`` has four sample streams on ``clk_radio``, a pilot spectrum stream
in and a combined spectrum stream out on ``clk_core``, and a register port on
``clk_reg``. Port widths, edges and budgets are listed in FDE equalizer on
IHP SG13G2: specification, section 3, and the block schedule that the rules
below refer to is in section 5 of that document.

1. Sample streams
=================

Each antenna a has one stream, ``smp<a>_valid`` and ``smp<a>_data``, with I in
23:12 and Q in 11:0 as 12-bit two's complement values. A chip is captured at
every rising edge of ``clk_radio`` at which ``smp<a>_valid`` is high and the
capture enable ``cap_en`` is high. The source sends one chip every eight
``clk_radio`` cycles (3.84 Mchip/s), with the valid high for one cycle. The
streams have no ready, and a chip offered while capture is disabled is lost.

``cap_en`` is low during a radio reset and rises as given in the
specification, section 5.1. The first chip that can be captured is therefore
the one sampled at the seventh rising edge of ``clk_radio`` after the edge
that first samples ``rst_radio_n`` high. The first 128 chips captured on a
stream form its block 0, the next 128 its block 1, and so on. The four streams
should present their valids on the same edges. One stream may trail the others
by up to three chips with exact results, and a stream that trails by four
chips or more makes every block skip and sets the skew flag (specification,
section 7.2). A missed valid delays its stream by one chip until the next
radio reset. A core or register reset does not stop the capture.

2. Pilot stream
===============

``pil_data`` holds one pilot word P(k), with I in 31:16 and Q in 15:0 as Q15
values. A word is transferred at each rising edge of ``clk_core`` at which
``pil_valid`` and ``pil_ready`` are both high. ``pil_ready`` is registered and
does not depend on ``pil_valid``. Once the source raises ``pil_valid``, it
keeps ``pil_valid`` high and ``pil_data`` unchanged until the word is
transferred. While the pilot is not armed, from the cycle after a flush or
from a core reset until the arm write, the source may drop ``pil_valid`` or
change ``pil_data``.

After the pilot is armed with start block S (section 6), the source sends the
256 words of block S in bin order, 0 to 255, then those of block S + 1, and so
on without a break in the sequence. It need not know which blocks start and
which are skipped, since the words of a skipped block are discarded inside.
``pil_ready`` is high only while the pilot is armed, the zeroing pass after a
core reset has ended and the pilot queue has room (specification, section
5.7). The queue fills ahead of each MAC pass and then takes one word every
eight advance cycles, so ``pil_ready`` is low for most of the time between MAC
passes. A word that has not arrived when the MAC pass takes it holds the
schedule (specification, sections 5.2 and 5.3).

When the pilot is disarmed by a stop or a radio reset, the words in the queue
and in its input register are discarded. ``pil_ready`` can still be high in
the cycle of the flush, and a word transferred in that cycle is discarded as
well. From the next cycle ``pil_ready`` stays low until the pilot is armed
again. The first word transferred after the next arm is taken as bin 0 of the
new start block, so the source must be set to that word before the arm write.

3. Combined spectrum stream
===========================

``out_data`` holds the sum of the four branch products of one bin, with I in
35:18 and Q in 17:0 as 18-bit two's complement values, and ``out_bin`` holds
its bin index k. A bin is transferred at each rising edge of ``clk_core`` at
which ``out_valid`` and ``out_ready`` are both high. The three outputs are
registered. While ``out_valid`` is high and ``out_ready`` is low,
``out_valid``, ``out_data`` and ``out_bin`` stay unchanged. ``out_ready`` may
change in any cycle and need not wait for ``out_valid``.

Every started block delivers its 256 bins in the order of k, one every eight
advance cycles of its MAC pass, and blocks follow in the order in which they
start. A skipped block delivers nothing. A started block is always delivered
whole, unless a core reset discards it. The latency from the product register
and the effect of a stall are given in the specification, sections 5.8 and
5.9.

4. Register port
================

The register port is a four-phase request and acknowledge on ``clk_reg``. Its
inputs are sampled at the rising edge of ``clk_reg`` and its outputs change
there. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and keeps all four unchanged until ``reg_ack`` is high, also
during a register reset. It then drops ``reg_req`` and waits for ``reg_ack``
to fall before it raises the next request. A request must not be withdrawn
before ``reg_ack`` rises, except at a register reset.

The port takes a request at the first rising edge at which ``reg_req`` is high
after being low, and holds the write flag, address and write data from that
edge. The request level crosses to ``clk_core`` through a two-stage
synchronizer, the core performs the access once, in the first core cycle in
which it sees the request, and its acknowledge level crosses back the same
way. ``reg_ack`` rises three to five ``clk_reg`` cycles after the edge that
took the request, and it falls three to five cycles after the edge that
samples ``reg_req`` low. A write has taken effect in the core before
``reg_ack`` rises.

``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, and at a
register reset, which sets it to 0. It holds the value of the addressed
register in the core cycle of the access, before a write in that access takes
effect. Addresses are word addresses. Reads of unused addresses return 0.
Writes to unused addresses and to read-only registers are ignored, and bits
of ``reg_wdata`` above bit 15 are ignored.

5. Register map
===============

The table gives every register. RW fields read back what was written, and
bits without a field read 0. A sticky flag is cleared by writing 1 to its
bit. A register marked W, RO takes a written command and reads its status,
not the value written.

.. list-table::
   :header-rows: 1
   :widths: 7 14 10 12 57

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x0FDE0130
     - [31:16] part 0x0FDE, [15:8] major release, [7:4] base-layer release,
       [3:0] metal revision of the part (specification, section 13.2)
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x02
     - ARM
     - RW
     - 0
     - A write of [15:0] arms the pilot with start block S (section 6). A read
       gives [16] armed and, in [15:0], the value last written.
   * - 0x03
     - CONFIG
     - RW
     - 0x0000C434
     - [3:0] out_exp (4), [6:4] mu (3), [10:8] nu (4), [15:12] w_exp (12)
   * - 0x04
     - DLOAD
     - RW
     - 64
     - [15:0] diagonal loading d
   * - 0x05
     - PFLOOR
     - RW
     - 16
     - [15:0] pivot floor, 0 acts as 1
   * - 0x06
     - STATUS
     - RO, W1C
     - 0
     - Sticky flags [0] skew, [1] arm late, [2] radio reset disarmed the
       pilot, [3] memory test start refused. Live bits [8] armed, [9] block
       running, [10] zeroing done, which reads 1 from core cycle 260 after a
       core reset (specification, section 7.4) and falls while a memory test
       and its zeroing pass run (section 8).
   * - 0x07
     - BLOCK_COUNT
     - RO
     - 0
     - [15:0] index n of the next block the sequencer considers
       (specification, section 7.6)
   * - 0x08
     - SKIP_COUNT
     - RO, WC
     - 0
     - [15:0] skipped blocks, saturating, any write clears
   * - 0x09
     - BLOCK_EXP
     - RO
     - 0
     - [4a+3:4a] block exponent of branch a's last FFT
   * - 0x0A
     - SAT_COUNT
     - RO, WC
     - 0
     - [8a+7:8a] saturated bins of branch a, saturating at 255, any write
       clears
   * - 0x0B
     - MBIST_CTRL
     - W, RO
     - 0
     - A write with [0] set starts the memory test, with [1] as its compare
       check (section 8). A read gives [0] running, [1] done and [2] the
       compare check of the last accepted start.
   * - 0x0C
     - MBIST_FAIL
     - RO
     - 0
     - [17:0] one fail bit for each memory (specification, section 12.1),
       cleared by an accepted start and by a core reset

6. Arming, stopping and requests that meet
==========================================

Software arms the pilot by writing the start block S to ``ARM``, and starts
the equalizer by setting the enable bit in ``CTRL``. The first block that can
start is block S, and the pilot source must then deliver the words of block S
from bin 0 on. Clearing the enable bit stops the equalizer at the end of the
running block and disarms the pilot. A radio reset disarms the pilot in the
same way. The rules are given in the specification, sections 7.1 and 7.3, and
the sequence of register accesses in FDE equalizer: integration notes,
section 7.

6.1 Timing of an access
-----------------------

The core performs every register access in one core cycle, called A below. A
read returns the value that the register holds in cycle A. ``CTRL``, ``ARM``,
``CONFIG``, ``DLOAD`` and ``PFLOOR`` take a written value at the end of A, so
the sequencer acts on it from cycle A + 1. A write to ``ARM``, ``STATUS`` or
``SKIP_COUNT`` reaches the sequencer as a request in cycle A + 1 alone, and a
write to ``SAT_COUNT`` clears the counts at the end of A (unit testbench
``regs``, case bank_outputs_after_access). The core reads ``CTRL``,
``CONFIG``, ``DLOAD`` and ``PFLOOR`` for a block in the cycle of its start
decision, called D below, which comes two core cycles before the block start
cycle. Core cycles after a core reset are counted as in the specification,
section 7.4, so the core logic leaves reset in cycle 2.

6.2 Requests that meet
----------------------

The table gives the outcome wherever a register access, a port transfer or a
reset meets another request on the same register or resource. The test
column names the unit testbench and its case that checks the outcome (FDE
equalizer: unit testbenches, section 4). Each of these cases fails on a copy
of the RTL that breaks its outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Test
   * - Write to a read-only register (``ID``, ``BLOCK_COUNT``,
       ``BLOCK_EXP``, ``MBIST_FAIL``), to an unused address (0x0D to 0xFF),
       to ``STATUS`` with bits 3:0 zero, or to ``MBIST_CTRL`` with bit 0
       zero
     - Ignored. The access is acknowledged as usual, and ``reg_rdata``
       returns the register's value, 0 for an unused address. No register,
       flag or count changes, and the live bits of ``STATUS`` cannot be
       written.
     - ``regs``, write_to_unused_or_read_only
   * - Write data above bit 15
     - Ignored in every register.
     - ``regs``, write_data_above_bit_15
   * - Read data of a write
     - ``reg_rdata`` returns the value of cycle A, before the write takes
       effect. A write to ``SAT_COUNT`` returns the counts that it clears.
     - ``regs``, write_returns_old_value
   * - Read of a count or status bit that changes in cycle A
       (``BLOCK_COUNT``, ``SKIP_COUNT``, ``STATUS``, ``SAT_COUNT``)
     - The read returns the whole value of cycle A. A change at the end of A
       is seen by the next read. The value is held on ``clk_core`` until
       ``reg_ack`` has risen, so it never mixes two values.
     - ``regs``, read_while_count_changes
   * - Write to ``SAT_COUNT`` while a branch reports a saturated bin
     - A bin that reaches the register bank in cycle A - 1 or earlier is
       counted and then cleared. A bin in cycle A or later is counted after
       the clear, so that branch's count restarts at 1. The top registers
       each branch's report once, so a bin reaches the bank one cycle after
       the branch reports it.
     - ``regs``, sat_clear_meets_bin
   * - Write of 1 to a ``STATUS`` flag in the cycle in which that flag sets
     - The clear acts in cycle A + 1. A flag that sets in A + 1 stays set,
       and one that set in A or earlier is cleared. The arm-late flag sets
       only on an ``ARM`` write, and writes are performed one at a time, so
       its clear never meets its set.
     - ``seq``, status_clear_meets_set
   * - Write to ``SKIP_COUNT`` at a skip
     - The clear acts in cycle A + 1. A skip in A + 1 is not counted, a skip
       in A or earlier is cleared with the count, and a skip from A + 2 on is
       counted.
     - ``seq``, skip_clear_meets_skip
   * - ``ARM`` written while armed, with S not behind n, also while a block
       runs
     - S replaces the previous start block, and the pilot queue keeps its
       words. A running block finishes with its own words. Blocks up to
       S - 1 are then passed over without pilot words, and block S takes the
       words that follow, so software stops the equalizer before it changes
       S.
     - ``seq``, arm_while_armed
   * - ``ARM`` written with S behind n (n - S modulo 65,536 is 1 to 32,767)
     - The arm-late flag is set. The armed state and the start block in use
       stay as they were, while ``ARM`` reads back the value written. S = n
       arms, and so does n - S = 32,768, which counts as ahead, so that every
       block up to S is passed over.
     - ``seq``, arm_behind_n
   * - ``ARM`` written with S = n near the pass-over, skip or start of
       block n
     - The request is tested against n after the sequencer's action in
       cycle A + 1. A request that reaches the sequencer in the cycle of
       block n's pass-over, skip or start finds n past S, so the arm-late
       flag is set and nothing else changes. One that reaches it earlier
       arms, and since the sequencer takes no action in the next cycle,
       block n is started or passed over on the new start block, so a
       block n that starts takes its own pilot words.
     - ``seq``, arm_meets_pass_over
   * - ``ARM`` written while a stop is pending, or close to the disarm of a
       stop
     - The stop disarms the pilot as the running block ends, after its last
       pilot pop and product, or in cycle A + 2 of the ``CTRL`` write when no
       block runs. An ``ARM``
       write whose request reaches the sequencer in the disarm cycle or
       before is cancelled. One in the next cycle stands, and ``pil_ready``
       rises again two cycles after it.
     - ``seq``, arm_meets_stop
   * - ``ARM`` written while the sequencer sees the radio in reset
       (specification, section 7.3)
     - Cancelled. The radio disarm repeats in every cycle in which the
       sequencer sees the radio in reset and in the first cycle after, and
       an ``ARM`` request in any of these cycles loses. One after them stands.
     - ``seq``, arm_meets_radio_disarm
   * - ``ARM`` held through a core reset
     - The core performs the held request in cycle 4 after the release, and
       its request reaches the sequencer in cycle 5, the last cycle of the
       radio disarm that follows every core reset. The pilot therefore stays
       disarmed, and software writes ``ARM`` again after ``STATUS[10]`` has
       risen.
     - ``regs`` and ``seq``, arm_after_core_reset
   * - Enable bit cleared and set again while a block runs
     - The stop stays pending and disarms the pilot at the end of the
       running block, and later blocks are passed over.
     - ``seq``, enable_cleared_and_set
   * - Enable bit cleared near a start decision
     - The decision in cycle D uses the enable bit of cycle D - 1. A ``CTRL``
       write performed in D - 2 or earlier passes the block over and disarms
       the pilot. One performed in D - 1 or later lets the block start and
       run whole, and the pilot is disarmed after it.
     - ``seq``, enable_cleared_at_start
   * - ``CONFIG``, ``DLOAD`` or ``PFLOOR`` written near a start decision
     - A write performed in cycle D - 1 or earlier is used by the block
       decided in D, and a later one from the next block on (specification,
       section 7.5).
     - ``seq``, config_at_start
   * - Enable bit set while armed, after block S has completed
     - Blocks at or after S that completed while the enable was clear have
       been passed over without pilot words, and the next block to start
       takes the words of block S, so the pilot stream no longer matches.
       The enable must be set before block S completes.
     - ``seq``, enable_after_block_s
   * - Pilot word transferred in the cycle of a flush
     - The word is discarded with the queue and the word in its input
       register. ``pil_ready`` can be high in the flush cycle and is low from
       the next cycle until the pilot is armed again. The first word
       transferred after that arm is the first word that a block takes.
     - ``seq``, pilot_word_at_flush
   * - ``out_ready`` low in the cycle in which a new bin reaches the output
       queue
     - The output register keeps its bin and the new bin waits in the queue.
     - ``seq``, out_ready_low_at_bin, and the ``outq`` runs
   * - ``out_ready`` low across the end of a block
     - The next block starts on time, since a start does not wait for the
       queue, and its bins follow the earlier block's in order. While the
       output register and the four entries are full, its MAC pass holds
       before its first product register load (advance cycle 2,157). Held
       cycles beyond the margin of the specification, section 5.9, delay or
       skip later blocks.
     - ``seq``, out_ready_low_at_block
   * - Radio reset in the cycle in which a block count changes
     - The block starts whole or not at all. It starts only if its start
       decision came before the sequencer saw the radio in reset, and then
       runs to its end with its pilot words and delivers its 256 bins.
     - ``seq``, radio_reset_at_count
   * - Radio reset while a block runs
     - The block runs to its end and delivers its 256 bins. Its stage 1 has
       read each buffer word before the radio side can write it again, and a
       reset in its first cycles leaves the early words of its older half.
       The pilot is disarmed after it, and ``STATUS[2]`` is set.
     - ``seq``, radio_reset_in_block, and ``branch``, run
       branch_radio_start
   * - Request raised or held while the register port is in reset
     - Not taken during the reset. A request that ``reg_req`` holds at the
       release is taken at the second rising edge of ``clk_reg`` after the
       edge that first samples ``rst_reg_n`` high, and performed once.
     - ``regs``, request_in_register_reset
   * - Register reset during a register write
     - The write is performed whole or not at all, and once more after the
       release if ``reg_req`` still holds it (section 7.3).
     - ``regs``, register_reset_in_write
   * - Request raised or held while the core is in reset
     - ``reg_ack`` stays low. The core performs the request after its
       release on the reset values of the register bank, so a read returns
       the reset value and a write is performed once.
     - ``regs``, request_in_core_reset
   * - Core reset after the core has performed an access, with ``reg_ack``
       on its way or high
     - The acknowledge is dropped at the assertion, and a request that
       ``reg_req`` still holds is performed again after the release (section
       7.1).
     - ``regs``, core_reset_after_access

7. Resets
=========

Every reset is asserted asynchronously and clears its registers at once in
every level. It is released through a two-stage reset synchronizer in each
level and clock that uses it, so a domain leaves reset on the second rising
edge of its clock that samples the port high. The synchronizers of one reset
in different levels can release one cycle apart. The capture enable rises on
the fifth edge after the top's own radio release, and the zeroing pass ends
only when both levels are done, so neither depends on which synchronizer
releases first. The power-on reset asserts all three together. The table
gives the minimum length for which each reset must be held, with its clocks
running, and what it clears.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (57.9 ns)
     - the core logic of both levels, and the acknowledge path of the register
       port on ``clk_reg``
   * - ``rst_radio_n``
     - 4 ``clk_radio`` cycles (130.2 ns)
     - the radio side of both levels, and the block tracking of every branch on
       ``clk_core``
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (80.0 ns)
     - the ``clk_reg`` side of the register port

No port accepts a transfer while the logic behind it is in reset.
``pil_ready`` and ``out_valid`` are low during a core reset, no chip is
captured while ``cap_en`` is low, and ``reg_ack`` stays low during a register
or core reset.

7.1 Core reset alone
--------------------

A core reset abandons the running block. It clears the sequencer, the register
bank to its reset values, the pilot queue and its words, the product path and
the output queue with their bins, the count behind ``out_bin``, the refresh
count r and the covariance LFSR. ``pil_ready`` and ``out_valid`` go low at the
assertion. After the release both levels zero their memories for 256 cycles,
and STATUS[10] rises when both are done. ``pil_ready`` stays low until the
pilot is armed again. The first block started takes zeros for its older half.
The radio side keeps capturing, and ``BLOCK_COUNT`` returns to the radio
side's count as given in the specification, section 7.6.

``reg_ack`` is low from the assertion until after the release, because the
acknowledge synchronizer and the acknowledge register on ``clk_reg`` are
cleared with the core. An acknowledge that was high, or on its way through
the synchronizer, is dropped. The ``clk_reg`` side keeps a request that
``reg_req`` still holds, and the core performs it after the release, on the
reset register bank, after which ``reg_ack`` rises as usual. A read in flight
therefore returns the value after the reset, and a write in flight is
performed after the reset, also when the core had performed it before.

The minimum length covers the clocks and the handshake that the reset clears.
The raw reset reaches the synchronizers of the top and of the four branches
across the die, and its assertion is constrained to reach each within one core
period. 57.9 ns also spans at least two rising edges of ``clk_reg``, so the
acknowledge path on that clock is held cleared over two of its edges. A
requester that drops ``reg_req`` within two ``clk_reg`` cycles of seeing
``reg_ack`` high has withdrawn its request before the core, which needs four
core cycles after the release to see a request, can see it again, so a closed
access is not performed twice.

7.2 Radio reset alone
---------------------

A radio reset clears the write pointers, the radio block counts and
``cap_en`` in every branch and in the top, so no chip is captured until
``cap_en`` rises again (section 1). On ``clk_core`` it restarts the block
tracking of every branch, whose ``blk_count`` goes to 0 at the assertion. The
Gray count and its core-side synchronizer are cleared together, so the core
never samples a partly changed count. The sequencer sees the radio in reset
from two core cycles after the assertion until ``cap_en`` has crossed to the
core after the release. In that time no block is started, skipped or passed
over, and ``BLOCK_COUNT`` reads 0.

A block that is running finishes, takes its pilot words and delivers its 256
bins. Then the pilot is disarmed, the pilot queue flushed, and STATUS[2] set
if the pilot was armed. Block 0 after the release takes zeros for its older
half if it starts. The register bank, the memories, the refresh count and all
counters are kept. No block starts until software arms the pilot again.

The minimum length of 130.2 ns spans at least four rising edges of
``clk_radio`` and 17 of ``clk_core``. Every synchronizer that the reset
reaches, in the top and in each branch on either clock, is therefore held in
reset over at least two of its own edges. The sequencer needs no more than
that, since its view of the radio reset lasts until the capture enable has
crossed back.

7.3 Register reset alone
------------------------

A register reset clears the ``clk_reg`` side of the register port. ``reg_ack``
goes low and ``reg_rdata`` reads 0. The register contents and the core are not
affected. The core may still perform a request in flight within two core
cycles of the assertion. It then performs it once and whole, from the held
write flag, address and data, which the register reset does not clear.
Otherwise the request is not performed, and the requester cannot tell which.
A request that ``reg_req`` still holds after the release is taken at the
second rising edge of ``clk_reg`` after the edge that first samples
``rst_reg_n`` high, and performed then, so a write held across the reset is
performed again.

The request register is cleared at the assertion and cannot rise before that
second edge. The core therefore sees the request low for at least the reset
length plus 40 ns, which is more than the three core cycles (21.7 ns) that it
needs to drop its acknowledge. The next request thus never meets the old
acknowledge, and the held request registers change only after the core has
finished with them. The minimum length of 80.0 ns holds the port's
synchronizer in reset over at least three edges of ``clk_reg``.

7.4 Resets together
-------------------

When all three resets are asserted together, every domain starts clean. The
memories are zeroed, the register bank takes its reset values, ``BLOCK_COUNT``
starts at 0, and ``cap_en`` rises as in section 1. A core and a radio reset
together act as both alone, and the block index follows the radio side's new
count from 0.

8. Memory test
==============

Software starts the memory test of all 18 memories by writing ``MBIST_CTRL``
with bit 0 set, and bit 1 set for a compare check. The test runs on
``clk_core``, tests every memory of both levels together and ends with the
zeroing pass of section 7.1. The specification, section 12, gives the
algorithm and the fail-bit order.

8.1 Timing of a test
--------------------

The start reaches the test controller as a request in cycle A + 1 alone, where
A is the core cycle of the write access (section 6.1). The table gives what
the registers read for an accepted start, counted from A.

=============================== ===================== ==============
Cycle of the read access        ``MBIST_CTRL``        ``STATUS[10]``
=============================== ===================== ==============
A + 2 to A + 17,995             running 1, done 0     0
A + 17,996 to A + 18,252        running 0, done 1     0
A + 18,253 on                   running 0, done 1     1
=============================== ===================== ==============

``MBIST_FAIL`` reads 0 from A + 2 and shows each fail bit within a few cycles
of the failing read, so its value is final once done reads 1.

``MBIST_FAIL`` holds its bits from the end of a test until the next accepted
start or core reset. Done stays set until the next accepted start or core
reset. A clean test reads ``MBIST_FAIL`` as 0. A test with the compare check
reads it as ``0x3FFFF``, unless a memory fails in a way that hides the
inverted compare of its last element.

8.2 Requests that meet
----------------------

A start is accepted only when ``CTRL[0]`` (enable) is 0, ``STATUS[8]``
(armed) is 0, ``STATUS[9]`` (block running) is 0, ``STATUS[10]`` (zeroing
done) is 1 and no test runs, all as they stand in cycle A + 1. A pilot armed
before a test would keep its queued words through it. Any other start is refused. A refused start sets
``STATUS[3]`` and changes nothing else, so a running test goes on with its
own compare check, and ``MBIST_FAIL`` and done keep their values. A write to
``MBIST_CTRL`` with bit 0 clear does nothing.

While a test or its zeroing pass runs, every other register access is
performed as usual. A write of ``CTRL``, ``ARM``, ``CONFIG``, ``DLOAD`` or
``PFLOOR`` takes effect as in section 6.1, but no block starts and the pilot
queue takes no word until ``STATUS[10]`` reads 1 again. Chips captured while
the test runs are lost, so software arms the pilot after the test with a start
block S of at least ``BLOCK_COUNT`` + 2, read after ``STATUS[10]`` has risen.
The first block started after a test takes zeros for its older half.

8.3 Resets during a test
------------------------

A core reset ends the test at once. ``MBIST_CTRL`` and ``MBIST_FAIL`` read 0,
the memories' BIST ports are released at the assertion, and the zeroing pass
of section 7.1 follows the release. A register reset leaves the test running.
Its outcome reads as after a test with no reset, once the register port is
back (section 7.3). A start that ``reg_req`` holds through a register reset
is performed again after the release, as any held write, and that second
start is refused and sets ``STATUS[3]``. A start held through a core reset
is performed after the release, during the zeroing pass, and is refused in
the same way. A radio reset leaves the test running, and
acts on the radio side as in section 7.2.
