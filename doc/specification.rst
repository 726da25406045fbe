.. ===========================================================================
.. specification.rst  FDE equalizer on IHP SG13G2, specification
.. ===========================================================================

===========================================
FDE equalizer on IHP SG13G2: specification
===========================================

1. Design
=========

The FDE equalizer is the four-antenna frequency-domain interference-rejection
chip equalizer of an HSPA uplink baseband. It serves one 5 MHz carrier. Each
antenna's chip stream is cut into 128-chip blocks, and every block is taken
through a 256-point overlap-save FFT, correlated with the pilot reference
spectrum and weighted per bin. The four weighted spectra are summed and leave
on the east edge toward the inverse FFT. The weights are the interference
rejection combining (IRC) solution W(k) = R(k)^-1 h(k), where R(k) is the
smoothed 4x4 residual covariance of bin k and h(k) holds the four channel
estimates of that bin.

The design has two levels. The partition ``fde_branch`` holds one antenna. It
is hardened once and placed four times as ``u_branch0`` to ``u_branch3``,
antenna a in ``u_branch<a>``. The top ``fde_top`` holds the four instances,
the shared units and the six shared memories. The branch has no parameter and
no antenna number inside it.

The RTL of both levels is frozen at commit 5668ee3. Releases 1.0 to 1.2 were
built from the RTL of commit 308eeb2, and release 1.3 adds the memory test of
section 12 and the revision field of section 13, since the memories could
not be tested (FDE equalizer: integration notes, section 9). Release 1.3.3
repairs two defects that gave wrong output for legal input, a radio reset
at a block's start (section 5.1) and an arm that meets a pass-over
(section 7.3), and adds no feature. Release 1.3.4 carries those repairs
into release 1.3.2's layouts (section 13.3). Any later change
to the RTL must answer a sign-off report, a review finding or a failing test,
and is recorded with that reason among the runs.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The table gives the three clocks, which are asynchronous to each other.

========== ============= ============ ============= ===========================================
Clock      Port          Frequency    Period (ns)   Logic
========== ============= ============ ============= ===========================================
core       ``clk_core``  138.24 MHz   7.2338        everything not listed below
radio      ``clk_radio`` 30.72 MHz    32.552        sample capture, overlap-save write port
register   ``clk_reg``   50 MHz       20.0          request capture and acknowledge
========== ============= ============ ============= ===========================================

2.2 Resets
----------

Each clock has its own active-low reset port, asserted asynchronously and
released through a two-stage reset synchronizer (``reset_sync``) in every
level that uses it. The branch receives the raw ``rst_core_n`` and
``rst_radio_n`` and synchronizes them itself. Each branch also joins the two
raw resets ahead of a synchronizer of their own on ``clk_core``, which
restarts its block tracking after either reset. Every register that a reset
clears has an asynchronous clear. Reset assertion reaches every synchronizer
of the die within one core period of the reset port, and those of a branch
within half a period of the branch's pin, counted from the edge at the pin
without clock latency. What each reset alone does, and its minimum
length, are given in FDE equalizer: interface, section 7.

2.3 Modes
---------

In ``func`` the clocks run as in section 2.1. In ``shift`` the scan enable
``scan_en`` is 1 and all three clocks run at 25 MHz (40 ns). The static input
``scan_mode`` is 1 in ``shift`` and routes each reset synchronizer's input
straight to its output. ``scan_en`` opens every clock gate through the gate's
test enable. Every scan chain stays in one clock domain.

3. Ports
========

3.1 fde_top
-----------

Every name that starts with an interface prefix belongs to that interface and
takes its port budget. The sample, pilot and output streams are described in
FDE equalizer: interface, sections 1 to 3. The table gives the ports of the
top and the edge of each.

=================== ========= ====== ============ ==========================================
Port                Direction Width  Clock        Edge
=================== ========= ====== ============ ==========================================
``clk_core``        in        1                   south
``clk_radio``       in        1                   west
``clk_reg``         in        1                   south
``rst_core_n``      in        1      async        south
``rst_radio_n``     in        1      async        west
``rst_reg_n``       in        1      async        south
``smp<a>_valid``    in        1      clk_radio    west, antenna 0 at the north
``smp<a>_data``     in        24     clk_radio    west, I in 23:12, Q in 11:0
``pil_valid``       in        1      clk_core     east
``pil_data``        in        32     clk_core     east, I in 31:16, Q in 15:0
``pil_ready``       out       1      clk_core     east
``out_valid``       out       1      clk_core     east
``out_data``        out       36     clk_core     east, I in 35:18, Q in 17:0
``out_bin``         out       8      clk_core     east
``out_ready``       in        1      clk_core     east
``reg_req``         in        1      clk_reg      south
``reg_write``       in        1      clk_reg      south
``reg_addr``        in        8      clk_reg      south
``reg_wdata``       in        32     clk_reg      south
``reg_ack``         out       1      clk_reg      south
``reg_rdata``       out       32     clk_reg      south
``scan_en``         in        1      static       south
``scan_mode``       in        1      static       south
``scan_in``         in        38     chain's own  south
``scan_out``        out       38     chain's own  south
=================== ========= ====== ============ ==========================================

Scan chain c of branch a is ``scan_in[6a+c]`` and ``scan_out[6a+c]`` (c = 0 to
4 on ``clk_core``, c = 5 on ``clk_radio``). Chains 24 to 35 are the top's own
``clk_core`` chains, chain 36 its ``clk_radio`` chain and chain 37 its
``clk_reg`` chain. The RTL ties every ``scan_out`` to 0, and the chains are
stitched after placement.

3.2 fde_branch
--------------

Every bus between a branch and the top is registered on both sides of the
boundary, except the sample inputs, which go straight to the capture
registers, and ``cap_en``, which comes from a top register on ``clk_radio``.
The table gives the ports of the branch.

=================== ========= ====== ============ ===========================================
Port                Direction Width  Clock        Function
=================== ========= ====== ============ ===========================================
``clk_core``        in        1                   core clock, middle of the inner edge
``clk_radio``       in        1                   radio clock
``rst_core_n``      in        1      async        raw core reset
``rst_radio_n``     in        1      async        raw radio reset
``scan_en``         in        1      static       scan enable
``scan_mode``       in        1      static       scan mode, reset bypass
``scan_in``         in        6      chain's own  chains 0 to 4 core, 5 radio
``scan_out``        out       6      chain's own  tied to 0 in the RTL
``smp_valid``       in        1      clk_radio    sample valid
``smp_data``        in        24     clk_radio    sample, I in 23:12, Q in 11:0
``cap_en``          in        1      clk_radio    capture enable from the top
``cfg_out_exp``     in        4      clk_core     FFT output exponent
``cfg_mu``          in        3      clk_core     estimate averaging shift
``cfg_w_exp``       in        4      clk_core     weight fraction bits
``adv_in``          in        1      clk_core     advance enable, one cycle early
``blk_start``       in        1      clk_core     block start, one cycle early
``blk_zero_old``    in        1      clk_core     older half is taken as zero
``blk_half``        in        1      clk_core     buffer half of the newer samples
``est_req``         in        1      clk_core     estimate read request
``est_bin``         in        8      clk_core     estimate read bin
``pil_word``        in        32     clk_core     pilot word P(k)
``wgt_word``        in        32     clk_core     weight W(k) of this antenna
``res_word``        out       32     clk_core     residual E(k)
``prod_word``       out       32     clk_core     product Z(k)
``prod_valid``      out       1      clk_core     product valid, one cycle
``est_word``        out       32     clk_core     estimate H(k) for the solver
``blk_count``       out       8      clk_core     blocks complete and copied
``radio_idle``      out       1      clk_core     radio side of this branch in reset
``init_done``       out       1      clk_core     bin memory zeroed after core reset
``blk_exp``         out       4      clk_core     block exponent of the last FFT
``sat_pulse``       out       1      clk_core     one bin saturated at the output shift
=================== ========= ====== ============ ===========================================

4. Memories and wrappers
========================

Every memory sits behind a wrapper with the same ports on both kits and a
one-cycle registered read. An access presented in cycle t returns its read
data in cycle t+1, and the data holds until the next read of that port. The
two-port wrapper has one write port (A) and one read port (B). The table gives
the memories of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 7 6 24 26 23

   * - Wrapper
     - Level
     - Count
     - IHP macro
     - sky130 macro
     - Contents
   * - ``mem_2p256x32``
     - branch
     - 2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - overlap-save buffer, FFT work memory
   * - ``mem_1p256x64``
     - branch
     - 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - bin memory, X(k) in 31:0 and H(k) in 63:32
   * - ``mem_1p256x64``
     - top
     - 4
     - as above
     - as above
     - covariance terms, four per memory
   * - ``mem_1p256x64``
     - top
     - 2
     - as above
     - as above
     - weights, two antennas per memory

The wrapper ports are given below.

.. code-block:: verilog

   module mem_2p256x32 (
     input         wr_clk,  input wr_en, input [7:0] wr_addr, input [31:0] wr_data,
     input         rd_clk,  input rd_en, input [7:0] rd_addr, output [31:0] rd_data,
     input         scan_en,
     input         bist_clk, input bist_en, input bist_write, input bist_read,
     input  [7:0]  bist_addr, input [31:0] bist_data
   );
   module mem_1p256x64 (
     input         clk, input en, input wr, input [7:0] addr,
     input  [63:0] wr_data, input [63:0] wr_mask, output [63:0] rd_data,
     input         scan_en,
     input         bist_clk, input bist_en, input bist_write, input bist_read,
     input  [7:0]  bist_addr, input [63:0] bist_data
   );

The ``bist_*`` ports carry the memory test of section 12. With ``bist_en``
high the wrapper takes its accesses from them on ``bist_clk``, and the read
data leave on ``rd_data`` as in function. The two-port wrapper writes on port
A and reads on port B in the test too. On IHP they drive the macros' BIST
ports, whose ``*_BIST_BM`` inputs are tied to all ones. The sky130 wrapper
selects the same accesses and clock in front of its macros. The IHP macros'
``A_DLY`` and ``B_DLY`` pins are tied to 1. ``scan_en`` blocks every memory
access, functional or test, while scan shifts. Clock
gates sit behind ``clock_gate`` (IHP ``sg13g2_slgcp_1``, sky130
``sky130_fd_sc_hd__sdlclkp_1``), synchronizers behind ``sync_2ff``, reset
synchronizers behind ``reset_sync`` and the tie cells of each revision bit
behind ``rev_tie`` (section 13.2).

.. code-block:: verilog

   module clock_gate (input clk, input en, input test_en, output gclk);
   module sync_2ff   #(parameter WIDTH = 1) (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module reset_sync (input clk, input rst_n, input scan_mode, output rst_sync_n);
   module rev_tie    #(parameter VALUE = 1'b0) (output value);

5. Data flow and block schedule
===============================

5.1 Samples and the overlap-save buffer
---------------------------------------

Samples arrive on ``clk_radio`` at the chip rate, one valid word every eight
radio cycles. Each branch writes every captured sample into port A of its
overlap-save buffer as one 32-bit word, I sign-extended to 16 bits in 31:16
and Q in 15:0. The write pointer is eight bits wide. Its top bit selects the
buffer half, so block n is stored in half n mod 2, where block 0 holds the
first 128 samples captured after a radio reset. A sample is captured only
while ``cap_en`` is high. The top raises ``cap_en`` on the sixth rising edge
of ``clk_radio`` after the edge that first samples ``rst_radio_n`` high, so
that all four branches, whose own radio reset synchronizers have released by
then, accept the same first sample.

When the 128th sample of a block is written, the radio side advances an
8-bit block count, which crosses to ``clk_core`` in Gray code through a
two-stage synchronizer. On each increment the core side of the branch reads
words 0 to 3 of the half that the next block will overwrite into the early
word registers, and only then advances its ``blk_count`` output. The copy
takes six core cycles, and ``blk_count`` changes at most 12 core cycles after
the radio side's count. The top therefore sees a block as complete only once
its early words are safe. Only a core reset clears the early word registers,
so a radio reset leaves them to the block that is starting.

5.2 Advance enable
------------------

A block lasts 4,608 core cycles. Every core unit of both levels runs on one
advance enable, so every event inside a block happens at a fixed number of
advance cycles from the block start. Advance cycle c of a block is the c-th
clock cycle with the advance enable high after the block start cycle, which
is cycle 0 and always has the enable high. The enable is decided two cycles
ahead in ``fde_seq``, registered once in the top (``adv_in`` of every branch)
and once more on each side, so both levels see it in the same cycle. Every
register, memory access and counter of the schedule moves only in advance
cycles. The product path from the branch's product register to the output
port runs on its own valid bits instead (section 5.8), so a held cycle never
delays a bin already in it.

A clock cycle with the enable low is a held cycle. Held cycles occur only in
the MAC pass, and only ahead of the two kinds of advance cycle below. The
sequencer inserts held cycles before such an advance cycle until its condition
holds.

* Advance cycle 2,149 + 8k (k = 0 to 255), at whose end P(k) is taken from
  the pilot queue, waits until the queue holds P(k) and no words of a skipped
  block remain to be discarded. A word in the queue's input register counts,
  and words already promised to earlier pops do not.
* Advance cycle 2,157 + 8k, at whose end the branches load Z(k) into their
  product registers, waits until the output register, the four queue entries
  and the bins committed but not yet in the queue hold fewer than five bins.

Each condition is tested when the enable is decided, so a word transferred
at the edge that begins clock cycle t lets advance cycle 2,149 + 8k fall in
clock cycle t + 2 at the earliest.

Both kinds fall on phase 5 of the cycle count modulo 8, and advance cycle
2,157 + 8k is also the pop of P(k + 1) for k below 255. Outside the MAC pass,
and between blocks, the enable is high in every cycle.

5.3 Block schedule
------------------

The table gives the schedule of one block in advance cycles from its start.
The reference model takes every constant it uses from this table. In the FFT
rows x runs from 0 to 255 and s from 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Step
     - Advance cycle
     - Access
   * - block start
     - 0
     - ``blk_start`` registered in the branch
   * - FFT stage s reads
     - 2 + 267(s - 1) + x
     - work memory (stages 2 to 8), one word a cycle
   * - FFT stage s writes
     - 8 + 267(s - 1) + x
     - work memory (stages 1 to 7)
   * - FFT stage 1 reads
     - 3 to 257, older-half word i (4 to 127) at 2i + 2, newer-half word i
       at 2i + 3
     - overlap-save buffer port B, older-half words 0 to 3 from the early
       word registers
   * - FFT stage 8 writes
     - 1,879 + x, so 1,879 to 2,134
     - bin memory, X(bitrev(x)) in 31:0
   * - block exponent
     - end of 2,136
     - ``blk_exp`` of every branch
   * - pilot pop
     - end of 2,149 + 8k
     - P(k) from the pilot queue into the top's pilot register
   * - MAC bin k
     - 2,150 + 8k
     - bin memory read of X(k), H(k), weight memory read of W(k)
   * - weight register
     - end of 2,151 + 8k
     - W(k) into the top's weight register
   * - product register
     - end of 2,157 + 8k
     - Z(k) into every branch's product register, ``prod_valid`` high in the
       next clock cycle
   * - residual at top
     - 2,159 + 8k to 2,166 + 8k
     - ``res_word`` in the top's input register
   * - estimate write
     - 2,162 + 8k
     - bin memory write of H(k) in 63:32
   * - covariance read
     - 2,171 + 8k
     - covariance memories, bin k
   * - covariance write
     - 2,175 + 8k
     - covariance memories, bin k
   * - solver slot j of lane L
     - starts at s = 8 + 32L + 68j
     -
   * - solver R reads
     - s, s + 1, s + 2
     - covariance memories, bins k - 1, k, k + 1
   * - solver h read
     - s + 4, or the burst (section 5.4)
     - bin memories of all branches, H(k)
   * - solver W write
     - s + 140
     - both weight memories, bin k
   * - block done
     - 4,472
     - next block may start in the following cycle

Every bus between the levels is registered on both sides. A request that the
top registers in advance cycle c is in the branch's input register in cycle
c + 1. For the estimate read, the top registers ``est_req`` in cycle t - 1,
the branch reads its bin memory in cycle t, registers ``est_word`` in t + 2,
and the top's input register holds it in t + 3. For the MAC pass the top's
pilot register holds P(k) in cycles 2,150 + 8k to 2,157 + 8k and its weight
register holds W(k) in 2,152 + 8k to 2,159 + 8k. The branch registers E(k) in
``res_word`` in cycles 2,158 + 8k to 2,165 + 8k.

5.4 Memory ports by phase
-------------------------

Each single-port memory is shared by fixed phases of the cycle count modulo 8,
so no two accesses meet. The MAC pass starts at 2,150, which is 6 modulo 8.
The table gives each memory's accesses and their phases.

============== ======================================= ==========================
Memory         Access                                  Phase (mod 8)
============== ======================================= ==========================
bin            MAC read                                6
bin            MAC estimate write                      2
bin            solver estimate read                    0 or 4
bin            solver estimate burst                   0, 2, 4, 6 in 1,856 to 1,870
bin            FFT stage 8 write                       every cycle of 1,879 to
                                                       2,134
covariance     MAC read                                3
covariance     MAC write                               7
covariance     solver reads                            0 to 2 or 4 to 6
weight         MAC read                                6
weight         solver write                            0 or 4
============== ======================================= ==========================

Stage 8 writes the bin memory in every cycle from 1,879 to 2,134, so a solver
estimate read whose cycle s + 4 falls in that window is moved to a burst at
1,856, 1,858 and so on, in the order of the reads' own cycles. With one lane
these are slots 28 to 31 (reads at 1,856 to 1,862). With two lanes they are
slots 28 to 31 of lane 0 and slots 27 to 30 of lane 1, eight reads at 1,856
to 1,870 that alternate between the lanes, lane 1 first. No other access to
the bin memory falls in those cycles.

The size of the burst buffer follows from the window. The window is 256
cycles long and one lane reads an estimate every 68 cycles, so up to four
reads of a lane fall in it. The solver therefore holds the estimates read in
the burst until their slots, up to four bins for each lane. This differs from
the two-bin buffer of FDE equalizer on IHP SG13G2: architecture, section 3,
because the window spans four solver slots.

5.5 Solver slots and refresh
----------------------------

With one lane (``SOLVER_LANES`` = 1), block number r since the last core
reset refreshes bins 64q to 64q + 63, q = r mod 4, slot j taking bin
64q + j. With two lanes, lane L takes bin 128q + 64L + j, q = r mod 2. Only
blocks that start count toward r. The smoother takes R(k - 1), R(k) and
R(k + 1) with R(-1) = R(1) and R(256) = R(254).

5.6 Event order
---------------

Solver and MAC events on the same bin fall in a fixed order, set by the cycles
in section 5.3. A solver read in cycle t sees a MAC write in cycle t' only if
t' < t, and the MAC's weight read in cycle t sees a solver write only if that
write was in an earlier cycle. The reference model applies the events in this
order. The table in appendix A lists, for every bin, whether each solver read
and write falls before or after that bin's MAC visit in the same block.

5.7 Pilot queue
---------------

``fde_pilq`` holds eight words behind an input register. ``pil_ready`` is
registered. It is high only while the pilot is armed, the zeroing pass has
ended, no flush is under way, and the queue has room for the word in its input
register and for one more transfer. The sequencer pops the queue at the end of
advance cycle 2,149 + 8k (section 5.2) and also to discard the words of
skipped blocks (section 7.2). A flush empties the queue and its input register
and drops a word transferred in the flush cycle. Because the source can run
up to eight words ahead, a full queue lets the source pause for up to 64
cycles in the MAC pass (eight bins at one per eight cycles) without a held
cycle.

5.8 Product path and output queue
---------------------------------

Each branch loads Z(k) into its product register at the end of advance cycle
2,157 + 8k and raises ``prod_valid`` for one clock cycle. The combiner
captures the four products in the next clock cycle and registers their sum
in the cycle after. The output queue (``fde_outq``) consists of the output
register and four entries. A sum goes straight into the output register when
no entry is stored and the register is empty or taken in that cycle, and into
the next free entry otherwise. With ``out_ready`` high, a bin therefore reaches
``out_valid`` 3 clock cycles after its product register loads, within the
4-cycle limit of FDE equalizer on IHP SG13G2: architecture, section 5. Without
held cycles bin k is offered from clock cycle 2,161 + 8k of its block.

These registers move on their own valid bits and clock gate, not on the
advance enable. The sequencer's room condition in section 5.2 counts the bins
between the product registers and the queue, so the five places never
overflow. Bins leave in the order of their product registers. With
``out_ready`` low, the output register and the four entries fill in about 32
cycles before a held cycle follows. ``out_bin`` is a count of the output bins
modulo 256 that a core reset restarts at 0. Every started block delivers its
256 bins in order, so ``out_bin`` equals k.

5.9 Block length and margins
----------------------------

The last solver slot of a lane starts at 8 + 68 x 63 = 4,292 (lane 0) or
4,324 (lane 1), so the last weight write falls at 4,432 with one lane and at
4,464 with two. The last covariance write falls at 2,175 + 8 x 255 = 4,215.
The block is done at advance cycle 4,472, eight cycles inside the budget of
4,480, and every solver write and covariance access falls in cycles 8 to
4,479, clear of the first cycles of the next block.

Blocks complete every 4,608 core cycles, so a block that starts on time can
take 4,608 - 4,472 = 136 held cycles without delaying the next start. Held
cycles beyond that delay the next block, and once its start would come more
than 128 cycles after its completion it is skipped (section 7.2). About 260
held cycles in one block therefore cost the next block.

6. Number formats and arithmetic
================================

6.1 Rounding
------------

Every right shift by n > 0 rounds half up, (v + 2^(n-1)) >> n, on the
two's-complement value. A left shift saturates where the result is stored.
sat(v, b) clamps to the b-bit two's-complement range.

6.2 Formats
-----------

The table gives the format of every datapath quantity. All are two's
complement integers. Complex values hold the real part in the upper half of
their word.

============================ ======= =============================================================
Quantity                     Bits    Definition
============================ ======= =============================================================
sample                       12 + 12 ``smp<a>_data``, I in 23:12, Q in 11:0
FFT input                    16 + 16 sample times 4
butterfly value              16 + 16 never overflows, see 6.3
twiddle                      16 + 16 floor(16384 cos(2 pi n / 256) + 1/2), likewise sin, n = 0 to 127
spectrum X(k)                16 + 16 FFT output shifted to the output exponent, saturated
pilot P(k)                   16 + 16 ``pil_data``, Q15
correlation C(k)             16 + 16 sat(X conj(P) >> 15)
estimate H(k)                16 + 16 H + (C - H) >> mu
residual E(k)                16 + 16 sat(X - (H P >> 15))
weight W(k)                  16 + 16 ``w_exp`` fraction bits
product Z(k)                 16 + 16 sat(conj(W) X >> w_exp)
combined output              18 + 18 sum of the four Z(k), ``out_data``
covariance term              16      diagonal min((E_re^2 + E_im^2) >> 15, 32767), off-diagonal sat(E_i conj(E_j) >> 15)
smoothed term                18      sum of three terms
pivot D                      20      real part of V(j, j), clamped below at the pivot floor
reciprocal mantissa          16      min(floor(2^31 / m), 65535), m in [2^15, 2^16)
L, y, z, w (solver)          24 + 24 L and y with 14 fraction bits, z and w with 16
============================ ======= =============================================================

6.3 FFT
-------

The FFT is a 256-point radix-2 decimation in frequency, with the older half of
the window first. Stage s (1 to 8) pairs a = x[p] and b = x[p + 2^(8-s)] and
writes a + b and (a - b) W^n, n = i 2^(s-1), where i is the position of p in
its group. The sum is shifted right by sh_s and the rotated difference by
14 + sh_s, each component rounded on its own. sh_1 = 0. For later stages sh_s
is 0, 1 or 2 as the largest magnitude of any component written by stage s - 1
is below 2^13, below 2^14 or neither. Since each stage at most multiplies the
peak by 2 sqrt(2) before the shift, no value exceeds 23,171 in magnitude. The
block exponent is the sum of the eight shifts. Stage 8 writes bin k = bitrev(p)
of the bin memory as sat(Y >> (out_exp - exponent)), a left shift where the
exponent exceeds ``out_exp``. A bin with a saturated component raises
``sat_pulse`` once.

6.4 MAC pass
------------

For each bin the branch computes, in this order, C = sat(X conj(P) >> 15),
H' = H + ((C - H) >> mu), E = sat(X - (H' P >> 15)) and
Z = sat(conj(W) X >> w_exp), and writes H' back. H' needs no saturation,
since it lies between H and C.

6.5 Covariance accumulator
--------------------------

For each bin the accumulator forms the 16 terms of E E^H in the order
R00, R11, R22, R33, then the real and imaginary parts of R10, R20, R21, R30,
R31 and R32, and updates each term as R + ((P - R + u) >> nu), where >> here
truncates and u is the low ``nu`` bits of a 16-bit Galois LFSR (taps 0xB400,
shift right, seed 0xACE1 at core reset) that steps once per term. The random
u makes the mean update exact, so small steady terms are learned. Term t of
bin k is stored in covariance memory t / 4 at bits 16(t mod 4) + 15 to
16(t mod 4).

6.6 Solver
----------

The solver forms A = Rs + d I from the smoothed terms and the diagonal loading
d, normalizes it by a shift g (-1 to 16) so that the largest diagonal lies in
[2^16, 2^17), and factors A = L D L^H with V = L D:

* V(i, j) = sat20((A(i, j) 2^14 - sum over k < j of V(i, k) conj(L(j, k))) >> 14)
* D(j) = max(Re V(j, j), floor), 1/D(j) = mant 2^-(31 + e) with e = bitlength(D) - 16
* L(i, j) = sat24(V(i, j) mant >> (17 + e))

Then y = L^-1 h with 14 fraction bits, z(i) = sat24(y(i) mant >> (15 + e)),
w = L^-H z, and W = sat16(w >> (16 - g - w_exp)). Every accumulation keeps
full precision and rounds once. The reference model gives each step.

6.7 Solver datapath
-------------------

Each lane (``fde_solver_lane``) has one complex multiply-accumulate unit made
of four 24 x 24 products, each formed from two registered 24 x 12 halves. A
result can be used 4 cycles after the last product that feeds it. A fixed
phase table issues the 56 products of a bin, and a lane starts one bin every
68 cycles. Each column of the factorization needs the reciprocal of its pivot
before the columns after it can finish, and a bin takes 140 cycles from its
slot start to its weight write. Its last weight is ready at cycle 138 of the
bin. Each lane therefore has two
bins in flight, bin j in the first 68 cycles of its time and bin j - 1 in the
second, and the 56 products of each slot are shared between them.

The pivot reciprocal (``fde_recip``) computes floor(2^31 / m) exactly by
restoring division, two quotient bits per cycle, and its mantissa is ready 9
cycles after the pivot. The smoother (``fde_smooth``) sums the three
covariance reads with the diagonal loading and finds the normalization shift
g. The running sum is kept in the lane's matrix registers. Estimates read in
the burst of section 5.4 wait in a buffer of four bins per lane (512 flops).
The solver's clock gate opens at the block start and closes after the last
weight write.

7. Sequencer
============

7.1 Block start
---------------

``fde_seq`` keeps the 16-bit index n of the next block to consider. It starts
block n when all of the following hold: every branch shows n complete
(``blk_count`` - n mod 256 is 1 to 127), the previous block is done, the
enable bit is set, the pilot is armed with a start block S such that
n - S mod 65,536 is below 32,768, no stop or radio disarm is pending, the
zeroing pass has ended in both levels, and the radio is not in reset. A block
that is complete but not eligible because the equalizer is disabled, not
armed, stopping or before S is passed over at once, without pilot words. For
a pass-over, and for the later block of a skip, one branch that shows the
block complete is enough. The sequencer takes at most one action (start,
skip or pass) every two cycles, and none in the cycle after an arm request.
Each started block increments the refresh count r. The first block started
after a core reset, and block 0 after a radio reset, take zeros for their
older half (``blk_zero_old``). Every other block, including one after a skip,
reads its stored older half.

7.2 Skipped blocks and skew
---------------------------

A block must start within 128 core cycles of the first branch showing it
complete, since the radio side overwrites its older half from then on. The
sequencer tracks the newest block that any branch shows complete and counts
the cycles since the first branch showed it. The count is compared with 125
three register stages after the branches' ``blk_count``, which is 128 cycles
after the count changed. An eligible block n is skipped when a later block is
already complete, or when the count reaches the limit before n can start.
Skip has priority over start. A skipped block increments the skip count. Its
256 pilot words are discarded after the running block's last pop, and the
pops of the next block wait until the discards are done. The sticky skew flag
is set on any skip at which some branch has not shown n complete.

The tolerance of 128 cycles lets one stream trail the others by up to three
chips (108 cycles) with exact results. A stream that trails by four chips
(144 cycles) or more makes every block skip and sets the skew flag.

The tolerance is derived as follows. The earliest branch's early-word copy and
count crossing take at most 12 cycles (section 5.1), the start decision falls
at most 128 cycles after that branch's count changes, the block start cycle
follows the decision by 2 cycles, and stage 1 reads older-half word 4 in
advance cycle 10. Word 4 is therefore read at most 152 cycles after the
earliest block end. The radio side writes that word 180 cycles after the block
end, one sample every 36 core cycles, which leaves 28 cycles of margin. Later
words are read two cycles apart and written 36 cycles apart, so their margin
only grows.

7.3 Pilot stream and arming
---------------------------

After a core reset ``pil_ready`` stays low until software arms the pilot by
writing the start block S to ``ARM``. The pilot source must then send the 256
words of block S, bin 0 first, followed by those of every later block that is
started or skipped. The write takes effect when the core performs it. Its
request reaches the sequencer in the next cycle and is tested against n as it
stands after the sequencer's action in that cycle. If S is behind that n
(n - S mod 65,536 is 1 to 32,767), it sets the arm-late flag and leaves the
armed state and the sequencer's start block as they were.
Otherwise it arms the pilot with start block S, also when the pilot is armed
already or the enable bit is clear. Software may therefore arm before it sets
the enable. A block at or after S that completes while the enable is clear is
passed over, so the enable must be set before block S completes.

A change of the enable bit from 1 to 0 sets a pending stop. The running block
finishes and takes its remaining pilot words, and then the pilot is disarmed
and the pilot queue flushed. A radio reset sets a pending radio disarm, which
ends the same way and also sets the radio-reset flag if the pilot was armed.
The radio disarm stays pending as long as the sequencer sees the radio in
reset, including the first cycles after a core reset until the capture enable
has crossed to the core. A pending disarm cancels any arm written before it
takes effect, and in a cycle where a disarm and an arm meet, the disarm wins.
Setting the enable again does not cancel a pending stop. No block starts until
software arms the pilot again.

7.4 Zeroing after a core reset
------------------------------

After a core reset each level writes zero to every word of its bin,
covariance and weight memories, 256 cycles in parallel, before any block
starts. The diagonal loading and the pivot floor reset to 64 and 16. A pivot
floor written as 0 acts as 1. Covariance updates begin with the first started
block.

Core cycle k after the release is the cycle that begins at the k-th rising
edge of ``clk_core`` that samples ``rst_core_n`` high. When the release
reaches every reset synchronizer of both levels ahead of the same edge, they
release in cycle 2, and both passes write in cycles 2 to 257. The branches
raise ``init_done`` in cycle 258, the top registers it in cycle 259 and sets
its own flag in cycle 260. ``STATUS[10]`` then reads 0 in a read whose access
(FDE equalizer: interface, section 4) falls in cycles 1 to 259, and 1 from
cycle 260 on. A branch synchronizer that takes the release one edge before or
after the top's moves the rise to cycle 259 or 261. The pilot queue and the
start decisions wait for the same flag. The reference model holds cycle 260
as ``ZEROED_CYCLE``.

7.5 Configuration
-----------------

The sequencer copies ``CONFIG``, ``DLOAD`` and ``PFLOOR`` into shadow registers
at each start decision, two cycles before the block start cycle, and the whole
block uses those copies. A register write in the middle of a block therefore
takes effect at the next block.

7.6 Block index after resets
----------------------------

``BLOCK_COUNT`` reads n. The index advances by one for every block the
sequencer starts, skips or passes over, and wraps at 65,536. While a memory test or
a zeroing pass runs, and while the radio is in reset, n is loaded in every
cycle from branch 0's ``blk_count`` with the upper byte zero. After a radio reset n
therefore restarts at 0. A core reset alone also restarts the branches' block
tracking. Each ``blk_count`` then climbs back to the radio side's count, one
block every six core cycles as the early-word copies repeat, and n follows
it, passing over every block on the way. n reaches the radio side's count
modulo 256 within 1,546 core cycles of the release, and a block that
completes later is followed as in section 5.1.

8. Clock gating and test
========================

Coarse clock gates sit at the root of the core clock tree, beside their
level's ``clk_core`` pin, and close while their unit is idle. The branch has
them in its control, FFT and MAC, and on the overlap-save buffer's early word
registers. The top has them in the solver, which includes the smoother, the
covariance accumulator, the sequencer's MAC-pass registers, the residual and
estimate input registers, the combiner and both queues. Each enable is
registered, and the register stands beside its gate. Section 11.1 gives the
tree around them.
Synthesis keeps every register with its enable multiplexer, so that the
netlist pairs with the RTL register by register, and therefore infers few
fine gates. In the netlists that signoff_01_clean synthesized, the coarse
gates put 95.4% of the branch's core flops and 91.2% of the top's behind a
gate, against the target of 90%. With the enable bit cleared only the
sequencer, the register port, the synchronizers and the radio-side capture
toggle.

Every flop is a scan flop, and every clock gate has its test enable on
``scan_en``. Chains are balanced to at most 600 flops, stay in one clock
domain and never end on a synchronizer's first stage.

9. Size
=======

9.1 First synthesis
-------------------

The first synthesis of each full level at the slow corner gave the counts
below, before scan flops and hold buffers. Logic cells leave out buffers and
ties. The top counts its own logic only, with the four branches as black
boxes. The count with two solver lanes comes from the same RTL with
``SOLVER_LANES`` set to 2.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Level
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - ``fde_branch``
     - 15,258
     - 14,672
     - 1,288
     - 192,475
   * - ``fde_top``, one lane, first synthesis
     - 49,238
     - 47,330
     - 5,539
     - 676,933
   * - ``fde_top``, one lane, accumulator in eight update lanes
     - 46,400
     - 44,469
     - 5,153
     - 637,023
   * - ``fde_top``, two lanes
     - 71,563
     - 69,159
     - 7,559
     - 965,828

The netlists that signoff_01_clean synthesized from the frozen RTL hold
15,173 cells for the branch and 46,400 for the top, the count of the third
row. Within the levels of the first synthesis, the units weigh as follows.
The FFT takes 5,818 cells with its work memory and two 17 x 16
multipliers, the MAC 7,948 with four 16 x 16 multipliers, the solver about
27,000 with one lane, and the covariance accumulator 9,136 with four 16 x 16
multipliers.

9.2 Solver lanes and the size of the top
----------------------------------------

``SOLVER_LANES`` is 1, because one lane brings the top nearest to the
planned 16,000 cells, with 46,400 cells against 71,563 with two lanes.

The top was planned at 16,000 cells in FDE equalizer on IHP SG13G2:
architecture, section 8. The solver alone exceeds that with one lane. Its
lane holds four 24 x 24 products, and its flops hold the matrices of two
bins in flight and the burst buffer of four bins. The covariance
accumulator forms sixteen terms per bin with four multipliers and updates
them in eight lanes. The planned size of the top is therefore corrected to
46,000 cells before scan flops and hold buffers. The branch stays at its
planned 16,000 cells. Hold buffers of about two delay cells on every memory
input come on top of both counts. The floorplan derives the branch outline
and the width of the top strip from the synthesized areas at 52%
utilization, which makes the top strip about 1.5 mm wide instead of the
860 um first estimated.

10. Floorplan
=============

10.1 Branch
-----------

The branch outline follows from its synthesized area. The floorplan stage
derives it from the netlist that it reads, with scan flops, hold cells and
the spare cells of section 13.1 added before the outline is fixed. The table
gives the figures of the netlist of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Basis
   * - standard cells as synthesized
     - 201,645
     - synthesized netlist
   * - scan flops in place of flops
     - 19,770
     - area difference of each swapped flop
   * - hold cells into the memories
     - 6,973
     - one delay cell on each of 427 memory inputs, as release 1.2's routed
       branch held 243 for its 243
   * - spare cells
     - 6,793
     - 32 clusters for 2% of 15,808 synthesized cells
   * - memories (three)
     - 285,714
     - LEF size
   * - total
     - 520,895
     -

At 52% the core needs 1,001,721 um2. At 1.5:1 this is 216 rows of 3.78 um
and 2,561 sites of 0.48 um, a core of 1,229.28 um by 816.48 um (1,003,683
um2, 51.9%). With the ring margins of 7.68 um and 7.56 um the die is
1,244.64 um by 831.60 um, 1.4967:1, and 1,035,043 um2 against the ceiling of
1,040,000 um2. The overlap-save buffer sits in the
north-west corner (R0) and the FFT work memory in the south-west corner (MX),
so that their pin edges face the FFT logic between them. The bin
memory sits on the inner (east) edge, MX, its pins facing the MAC logic
above it. A soft blockage keeps cells out of the pocket under the bin memory.
Every signal pin lies on the inner edge, with ``clk_core`` at its middle.

10.2 Top
--------

The four branches stand at the corners of the die, ``u_branch0`` and
``u_branch1`` on the west as drawn and ``u_branch2`` and ``u_branch3`` on
the east mirrored about the vertical axis (MY), so that every inner edge
faces the strip. The channels between the north and south branches are
37.8 um. The strip between them holds the top's own logic and its six
memories. The table gives the area that the strip of release 1.3 places.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Basis
   * - standard cells as synthesized
     - 669,809
     - synthesized netlist, one solver lane
   * - scan flops in place of flops
     - 78,295
     - area difference of each swapped flop
   * - hold cells into the memories
     - 29,589
     - two delay cells on each of 906 memory inputs, as release 1.2's routed
       top held 1,046 for its 450
   * - spare cells
     - 20,592
     - 97 clusters for 2% of 48,609 synthesized cells
   * - memories (six)
     - 559,083
     - LEF size
   * - total
     - 1,357,368
     -

At 52% the strip needs 2,610,323 um2. The core height is set by the two
branches and the channel, 2 x 831.60 um + 37.8 um = 1,701.00 um, so the strip
is 1,535.04 um wide on the site grid. The core is two branches and the strip
wide, 4,024.32 um, and with the margins the die is 4,039.68 um by 1,716.12 um
(6.933 mm2, against the ceiling of 7.0 mm2). The three upper memories are R0 and the three lower ones MX,
stacked at the middle of the strip with 40 um channels, so that every pin
edge faces the accumulator, smoother and solver between them. The weight
memories take the outer places. The output queue is held in a region at the
mouth of the east channel, and soft blockages keep the strip's cells out of
both channels.

The wires of the outer memories' pin channels and of the south edge's pins
go round the ends of each stack's inner memory, which the branches' pins
face. Beside both ends of each inner memory, over its height and 20 um past
its pin edge, a zone 80 um wide is a partial placement blockage of 40%,
which global placement fills to at most that share and legalization then
leaves free of cells, and the top's global routes go by congestion alone, with the repairs on the global
routes mending timing. With both, the first global route left 1 to 8
tracks over the adjusted capacity on eight placement seeds, against 3 to 37
before, and 3 on the seed that the flow uses (run top_39_corners). Every
such edge keeps free tracks, and the target is release 1.0's 9 tracks.

10.3 Die area
-------------

The routed layouts keep the outlines of their floorplans. The table gives
the die of each level as routed in release 1.3. Later releases hold these
outlines, so that the chip's floorplan and the pins stay valid. The
floorplan stage derives an outline from the netlist's area at 52% as in
sections 10.1 and 10.2, and then takes the held outline in its place when
the netlist starts within 0.5 points of 52% on it, and stops otherwise. The
layouts are built from the base netlists (section 13.3), which start at
51.90% in the branch and at 51.98% in the top's strip on the held outlines.
The netlists synthesized from this RTL would start at 52.02% and 51.96%.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die (um)
     - Area (mm2)
   * - ``fde_branch``
     - 1,244.64 x 831.60
     - 1.0350
   * - ``fde_top``, branches included
     - 4,039.68 x 1,716.12
     - 6.9326

10.4 Pins
---------

The samples and the radio clock and reset enter on the west edge at the
mouth of the west channel, antenna 0 to the north. The pilot and output
ports leave on the east edge at the mouth of the east channel. Each channel
carries its pins in pairs on Metal3 and Metal5. ``clk_core`` enters at the
middle of the strip's south edge, with the register port and ``clk_reg`` to
its east and the core reset and scan ports to its west.

11. Clock, power and test structure
===================================

11.1 Clock
----------

The core clock enters at the middle of the strip's south edge, and each
branch's ``clk_core`` pin sits at the middle of its inner edge. Every core
register and memory clock pin of the die must arrive within 0.6 ns of the
others, with at most 5.1 ns of insertion. The register port's clock stays in
the strip, and the radio clock reaches the branches through the west
channel.

The top's seven ``clk_radio`` registers, the capture enable's delay line
and the radio reset's synchronizer, stand together. Before legalization
they go to the spot of the one nearest the others. Their clock pins then
arrive within a few picoseconds of each other, within 0.3 ps on one leaf
on placement draw 1 and within 7.3 ps on six leaves on draw 7, the draw
of the layout. A port's budget counts from the register nearest its
clock's mean arrival, which sign-off chooses at each corner, and the
hand-off SDC names one register for all corners (integration notes,
section 4.3). Placed in two groups 1.2 mm apart, the seven came on three
subtrees up to 97 ps apart, sign-off's choice changed register from
corner to corner, and the hand-off SDC of release 1.3.1 missed its 5 ps
(``runs/top_43_radio_bist.rst``). Their paths have the radio clock's
32.5 ns.

The coarse gates of section 8 stand at the root. The floorplan finds them as
the clock gates that the ``clk_core`` port drives without a gate between,
leaving out the memory test's gate, which drives the memories' BIST clock
pins and has parts of its own below,
traces each gate's enable back to its register, and places gate and register
side by side in the rows nearest the pin, two pairs a row, held there for the
rest of the flow. The top's seven pairs take four rows of the 30 um of rows
between the pin and the lowest memory's halo. The branch's four pairs take two
rows at the inner edge beside its pin.

The core tree is built in parts, each from the port's net, because the tree
builder balances a gated subtree with delay ahead of its gate, and that delay
runs in the idle state. On the first layout with the gates at the root it
reached the top's gates 1.29 ns to 2.09 ns after the port (run top_24_gates).
The parts are:

- the ungated registers, one tree from the port,
- the memories' clock pins, behind a buffer of their own beside the pin,
- at the top, the four branch pins, behind a buffer of their own beside the
  pin,
- each coarse gate's subtree, which carries its unit's trunk from the root.
  The gates that synthesis put inside a unit's subtree belong to that
  subtree,
- the memory test's gate, moved beside the pin, with its compare registers,
- the memories' BIST clock pins behind that gate, behind a buffer of their
  own beside it. Their tree is built after the compare registers' one,
  since the builder hangs such a buffer on a leaf of the tree around it.
  At the top, where each of the six memories has its clock pin on the
  memories' part, that tree is a twin of the memories' tree, cell for cell,
  each cell beside its original, and each BIST clock pin hangs on the twin
  of the net that clocks its memory. A test read leaves with the BIST
  clock and its compare register is timed from the read clock, so the two
  clocks must arrive together at each memory. Built apart by the builder,
  the two trees took their long trunks on ways of their own and came up to
  0.13 ns apart either way once routed. As twins, the six BIST clock pins of
  a placement draw keep within 0.09 ns of each other against their read
  clock pins, and the whole twin moves with the gate and its chain, from
  0.17 ns early to 0.11 ns late over six draws (``runs/top_43_radio_bist.rst``).
  The repair on the routed design times the compares with that lateness
  (section 12.3). In the branch the FFT's work memory is clocked behind
  its unit's gate, so the builder makes the BIST clock pins' tree.

The trees of the memories' clock pins and of their BIST clock pins take
cells of size 8 at least (the top's BIST twin copies the sizes): they reach memories up to 1.6 mm apart with few
cells, and with the builder's inverters of size 1 and 2 one detour in
detailed routing put the top's memories 0.4 ns later than placed
(``runs/top_42_memory_clock.rst``).

Each part's latency is the middle of the range of its arrivals at the slow
corner, and for the branches the arrival at their pins plus the minimum and
maximum insertion delays of their timing view. The latest part sets the aim
in the first round. A memory's read data take 5.5 ns of the 7.23 ns period
at the slow corner, and its address and data inputs have about 5 ns to
spare, so the memories' clock pins aim 0.25 ns ahead of the aim at the top
and 0.1 ns in the branch, and the BIST clock pins the same lead ahead of
their compare registers as those come out. The branch's lead is smaller
because its read paths hold 0.28 ns, and the top balances the branch by the
middle of its view's range, which a wider range puts below the branch's
registers. Every other part gets a chain of ``sg13g2_buf_2`` cells, about
0.1 ns each, at the root: behind the gate for a gated subtree, so that the
delay stops with the gate, and ahead of the part's first cell for the
ungated registers, the memories, the BIST clock pins and the branches. The
chains are kept out of later repairs. Each round of chains is legalized and
timed again, for at most six rounds. The table gives each part's middle
arrival, the late arrival with the 5% derate on placement estimates, before
its chain and after the last round, with the length of the chain, as the
clock tree stage of the base layout (section 13.3) logged them in
release_1_3_4.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 12 18

   * - Part
     - Sinks
     - Before (ns)
     - Chain cells
     - After (ns)
   * - branch, ungated registers
     - 72
     - 0.653
     - 5
     - 1.203
   * - branch, memories' clock pins (lead 0.1 ns)
     - 2
     - 0.687
     - 4
     - 1.062
   * - branch, memory test's compare registers
     - 58
     - 0.963
     - 2
     - 1.101
   * - branch, BIST clock pins (lead 0.1 ns)
     - 5
     - 1.040
     - 0
     - 1.040
   * - branch, control
     - 153
     - 0.893
     - 3
     - 1.125
   * - branch, FFT
     - 468
     - 1.152
     - 0
     - 1.107
   * - branch, MAC
     - 449
     - 1.066
     - 2
     - 1.195
   * - branch, overlap-save early words
     - 112
     - 1.000
     - 2
     - 1.131
   * - top, branch pins with the branch's insertion
     - 4
     - 2.267
     - 4
     - 2.676
   * - top, ungated registers
     - 507
     - 2.051
     - 6
     - 2.643
   * - top, memories' clock pins (lead 0.25 ns)
     - 6
     - 1.171
     - 12
     - 2.383
   * - top, memory test's compare registers and six fine gates
     - 184
     - 2.669
     - 0
     - 2.624
   * - top, BIST clock pins (lead 0.25 ns)
     - 6
     - 1.698
     - 7
     - 2.390
   * - top, solver and smoother
     - 2,673
     - 2.410
     - 3
     - 2.669
   * - top, sequencer's MAC-pass registers
     - 168
     - 2.612
     - 1
     - 2.686
   * - top, residual and estimate inputs
     - 256
     - 2.044
     - 7
     - 2.677
   * - top, covariance accumulator
     - 827
     - 1.741
     - 10
     - 2.698
   * - top, combiner
     - 182
     - 1.732
     - 10
     - 2.716
   * - top, output queue
     - 228
     - 1.501
     - 12
     - 2.703
   * - top, pilot queue and its six fine gates
     - 274
     - 1.545
     - 12
     - 2.709

The FFT sets the branch's aim at 1.152 ns, and the memory test's compare
registers set the top's at 2.669 ns. The last round leaves the parts'
middles within 0.10 ns of each other in the branch and 0.09 ns at the top,
the leads aside. The top's eight gates
share one buffer beside the pin, so that the port drives four loads within
the kit's fanout limit of 8. Routed and extracted, every core register and
memory clock pin of the die, the BIST clock pins counted, arrives from
2.43 ns to 2.90 ns after the port at the slow corner with the 5% derate, a
skew of 0.47 ns, and from 1.06 ns to 1.26 ns at the fast corner, a skew of
0.21 ns (release_1_3_4, ``check-clock-tree``). The earliest pin is the
read clock pin of ``u_cov0``, and the latest a register of the pilot
queue. In release 1.3.1 the range was 2.62 ns to 3.10 ns, a skew of 0.47 ns, with
the BIST clock pin of ``u_cov3`` the earliest, 0.13 ns before its read
clock pin. In release 1.2 the range was 2.66 ns to 3.17 ns, a skew of 0.51 ns. In
release 1.3 it was 2.92 ns to 3.54 ns, a skew of 0.62 ns over the target:
the memory test's gate stood in the tree of the ungated registers and
memories, which the builder made 0.85 ns deeper to balance the gate's
subtree, and the memories came last in it (release_1_3).

Every port budget counts from the clock's mean arrival at the level's
registers (integration notes, section 4), so the insertion delay does not
enter the budgets.

A gate's clock now arrives about 2.7 ns before that of its enable register,
which is a sink of the ungated part. The enable is launched 2.8 ns after the
gate's rising edge and must be stable before the next one, 7.23 ns later at
the gate. With the register's clock-to-output, the gate's setup time, the
uncertainty and the derate, the gating check's setup slack is about 3.6 ns.
The timer reports 3.21 ns to 3.50 ns on the top's seven gates and 4.97 ns
to 5.22 ns on the branch's four, at the slow corner with extracted
parasitics (release_1_1). Its hold
check refers to the same rising edge and is met by the 2.8 ns. The latch
in the gate holds the enable while the clock is high, so an enable that
changes in cycle n opens or closes the edge of cycle n + 1, as in the RTL.
In scan shift the test enable holds every gate open, and the tree is the
same as in the functional mode.

The table gives the idle power of the standard cells by source at the
typical corner, in mW, with the same windows and method in every release.
Release 1.0's figures are from its run release_1_0, release 1.1's from
release_1_1 and release 1.2's from release_1_2. The 8.0% of full load that
release 1.1 aims at would leave 5.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Source
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - core tree ahead of the gates, top, chains included
     - 2.817
     - 2.987
     - 2.678
   * - core tree ahead of the gates, four branches, chains included
     - 1.834
     - 1.231
     - 1.231
   * - radio clock trees, top and branches
     - 0.362
     - 0.357
     - 0.369
   * - register clock tree
     - 0.062
     - 0.082
     - 0.067
   * - core trees behind the gates, and the gates
     - 0.065
     - 0.065
     - 0.065
   * - flops whose clock no gate stops
     - 2.216
     - 2.213
     - 2.213
   * - logic
     - 0.632
     - 0.628
     - 0.601
   * - total
     - 7.989
     - 7.580
     - 7.240

Most of the tree ahead of the gates is the tree of the registers that no gate
stops: 455 at the top, of which 258 belong to the sequencer and 135 to the
register port, spread over the whole strip, and the six memories in its
middle. Moving the gates does not shorten that tree, and its wires and
leaves come to about 2 mW whatever the balance. The branches' saving comes
mostly from the leaner leaves below (0.41 mW a branch with leaves at a
third of the limit, 0.29 mW at half, runs branch_15_parts and
branch_16_leaves). At the top the chains ahead of the ungated part, the
gates' shared buffer and the trunk drivers sized up for the slew limit
take back what the gates gave. In release 1.2 the top's tree ahead of the
gates draws 0.31 mW less than in release 1.1 on its new placement. The idle
share is 11.0%, above the release's aim of 8.0% and within the
specification's limit of 15%. Three attempts at the aim are recorded (runs
top_25_behind, top_26_parts and top_27_leaves, at best 10.6%). The longer
gated subtrees cost full-load power, which the leaner leaves make up:
65.80 mW in release 1.2 and 66.03 mW in release 1.1, against 65.87 mW in
release 1.0. In release 1.3 the die draws 8.63 mW idle and 67.34 mW at full
load, 12.8% (release_1_3). The check's table of clock tree power gives
2.12 mW in the idle state for the four branches' ungated core trees, which
drew 1.23 mW, and 2.30 mW for the top's with 0.45 mW for its feed of the
branches, since the memory test's gate and compare registers joined those
trees. Idle power was thus 19.2% over release 1.2, against the release's
target of at most 2%. In release 1.3.1, with the memories and the memory
test's gate in parts of their own, the die draws 8.19 mW idle and
66.89 mW at full load, 12.2% (release_1_3_1): 13.2% and 1.7% over release
1.2. The trees of the ungated registers draw 1.86 mW at the top and
1.26 mW over the branches, the memories' own trees 0.36 mW and 0.32 mW,
and the flops that no gate stops, most of them the memory test
controllers' registers, which the RTL does not gate, 0.35 mW more than in
release 1.2. In release 1.3.4 the die draws 8.06 mW idle and 66.70 mW at
full load, 12.1% (release_1_3_4): 11.4% and 1.4% over release 1.2. Its
layout is release 1.3.2's with the patch of section 13.3, whose 103 more
cells draw 0.004 mW more idle and 0.006 mW more at full load. The top's
tree of the ungated registers draws 1.75 mW and its radio tree 0.12 mW,
against 0.18 mW with the radio registers apart. The full-load power moves
with the placement and its clock trees: new runs of the flow on the
netlists of the present RTL drew 67.47 mW to 68.69 mW over seven draws,
with the top's ungated registers on a tree of 2.50 mW idle
(``runs/top_44_repair.rst``). The full-load target is met, and the idle
target stays missed.

Every clock path of both levels is limited to a transition of 0.25 ns at
the slow corner, in each mode's SDC (``set_max_transition -clock_path``).
The limit follows from the sinks' characterization and the skew target.
The table gives the figures that set it, from the kit's slow-corner
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Memory clock pin, characterized up to
     - 0.595 ns
   * - Flop clock-to-output, load 23 fF, clock slew 0.097 ns and 0.25 ns
     - 0.388 ns and 0.449 ns
   * - Liberty's limit on data pins
     - 2.507 ns

A sink at the limit crosses mid-swing about half its slew later than a
sink at the tree's sharpest edge (about 0.08 ns), and its flops launch
0.06 ns later. Together that is about 0.14 ns, under a quarter of the
0.6 ns skew target, and the limit stays inside the memories' tables. The
leaves aim at half the limit (0.125 ns). In release 1.0 they aimed at a
third of it, and the worst clock slew of the die, 0.238 ns, stood at a
trunk buffer's input, not at a leaf. At half the limit the leaf buffers are
smaller, and the ungated trees of the branches drew 0.29 mW each in idle
against 0.41 mW (runs branch_16_leaves and branch_15_parts). The tree is
built to leave at least 25 ps below the limit at the slow corner. The
builder's estimate leaves out part of a long trunk wire, and two trunk
inputs came out routed at 0.257 ns and 0.315 ns from estimates of 0.224 ns
and 0.177 ns (runs top_29_fanout and top_31_guard). After the tree, and
again on the global routes where a wire's path is known, the driver of
every tree input that reads over 0.18 ns at the slow corner is therefore
sized up until the input reads under. ``check-clock-slew`` reads every clock
pin of the top and of the four branch instances, gates and balancing chains
included, at the three corners in both modes. The worst was 0.180 ns at
the slow corner in release 1.2 and 0.165 ns in release 1.3.1. In release
1.3.4, whose clock trees are release 1.3.2's, it is 0.236 ns, at the input
of the first tree cell behind the memory test's gate, which the kit's one
clock gate of size 1 drives together with the chain ahead of the BIST
clock pins' tree, 14 ps under the limit, which misses the aim of 25 ps
(release_1_3_4). New runs of the flow on the netlists of the present RTL
gave 0.177 ns to 0.197 ns over seven draws.

11.2 Power
----------

A branch carries its grid on Metal1 rails and vertical TopMetal1 straps
2.2 um wide at a 37.8 um pitch, with its supply pins on TopMetal1. Horizontal
Metal5 straps, 2.0 um wide at a 10 um pitch, cross every memory's Metal4
supply pins and join the TopMetal1 straps. The first grid, at a 75.6 um
TopMetal1 pitch, gave an estimated drop of 2.55% against the branch's share
of 1.5% in branch_02_blockage, and the 37.8 um pitch gave about 0.34% in
branch_05_repair. Sign-off's static drop of the branch at the workload's
activity is 0.02% in signoff_01_clean. The top repeats the TopMetal1 straps
in the strip and adds TopMetal2 pairs at a 75.6 um pitch, which cross the
branches' TopMetal1 pins and run the whole width of the outline, so that the
chip joins them at the west and east edges. The 3% static drop is shared as
1.5% for the branch and 1.5% for the top.

11.3 Scan
---------

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after global placement, one clock domain a chain and at
most 600 flops a chain. Every clock gate's test enable is joined to
``scan_en``. No chain ends on a synchronizer's first stage.

12. Memory self-test
====================

12.1 Structure
--------------

Each level has one memory test controller, ``fde_mbist``, and one compare
unit, ``fde_mbist_port``, beside each of its memories. The branch's controller
tests its three memories, and the top's controller tests the top's six and
starts the four branches' controllers. The controllers drive each macro's BIST
port through the memory wrappers, so the functional address, data and enable
paths of the memories are unchanged. The table gives the memories in the order
of their fail bits in ``MBIST_FAIL`` (FDE equalizer: interface, section 5).

============ ================================ ============ ========================
Fail bit     Memory                           Shape        Ports under test
============ ================================ ============ ========================
3a           ``u_branch<a>.u_osb_mem``        2P 256x32    write A, read B
3a + 1       ``u_branch<a>.u_fft.u_work``     2P 256x32    write A, read B
3a + 2       ``u_branch<a>.u_bin_mem``        1P 256x64    read and write A
12 to 15     ``u_cov0`` to ``u_cov3``         1P 256x64    read and write A
16, 17       ``u_wgt0``, ``u_wgt1``           1P 256x64    read and write A
============ ================================ ============ ========================

Each port is tested as the function uses it. On the two-port memories the test
writes through port A and reads through port B. The write mask of the
single-port memories is held at all ones.

The controller drives the operation and the address of every memory of its
level from its own registers, and the compare strobe in the cycle in which
the read data arrive. The background index and the value are registered
once for the branch's three memories, which lie within reach of its
controller, and once for each of the top's six, so that synthesis cannot
merge the top's expansions into buses across the memory stacks. The compare
unit beside each macro expands them into the 64-bit or 32-bit write word and
the expected word. Each read bit meets one exclusive-OR with the expected word, and groups
of eight bits, four at the top, are reduced into registers. The groups set a
sticky fail bit one cycle later. The read data thus carry one compare input a
bit, placed at the macro, and no read word crosses the die.

12.2 Algorithm
--------------

The test is March C- over seven data backgrounds. For background D the
elements are given below, where 0 stands for D and 1 for its complement, and
up and down give the address order.

========= ============ ==================
Element   Order        Operations
========= ============ ==================
M0        up           write 0
M1        up           read 0, write 1
M2        up           read 1, write 0
M3        down         read 0, write 1
M4        down         read 1, write 0
M5        up           read 0
========= ============ ==================

The backgrounds follow in the order of the table below. The 32-bit memories
take the low 32 bits. Any two bits of a word differ in at least one
background, so the test finds coupling between the bits of a word as well as
between words.

=========== ========================
Background  Value (64-bit)
=========== ========================
D0          ``0x0000000000000000``
D1          ``0x5555555555555555``
D2          ``0x3333333333333333``
D3          ``0x0F0F0F0F0F0F0F0F``
D4          ``0x00FF00FF00FF00FF``
D5          ``0x0000FFFF0000FFFF``
D6          ``0x00000000FFFFFFFF``
=========== ========================

Each element takes 256 addresses, and one operation is issued every cycle on
all memories of a level together, so a background takes 2,560 cycles and the
test 17,920 operations. The test finds stuck-at, transition, address-decoder
and coupling faults between any two cells, in the cells, the decoders, the
sense path and the output register of each port that it uses.

With the compare-check bit of the start set, the compare units expect the
complement on every read of M5 in background D0. Every memory must then
report a fail. Software uses it to prove each memory's compare and fail path
before it trusts a clean result.

12.3 Clock and timing
---------------------

The test runs at speed on ``clk_core`` in the functional mode. Each controller
has one clock gate behind ``clock_gate``, driven by the ``clk_core`` port. Its
output clocks the macros' BIST clock pins and the registers of the controller
and its compare units, and it opens only while a test runs. Outside a test the
BIST clocks and the new registers are still. Unlike the coarse gates of
section 8, this gate is not made at the floorplan. The clock tree stage
moves it beside the pin, where its compare registers and the BIST clock
pins take parts of the tree of their own, balanced so that the compare
registers capture the read data with the clock of the memories that launch
them (section 11.1).

The macros' BIST select (``A_BIST_EN``, ``B_BIST_EN``) also switches each
port's internal clock between the functional clock and the BIST clock, and
the macro must see no access in the cycle before and after it changes. The
controller therefore opens a test window at the accepted start. While the
window is open, every functional access of the level's memories is held off.
The overlap-save buffer's early-word copy waits, and its radio-side writes are
blocked through a two-stage synchronizer into ``clk_radio``. The select rises
32 core cycles after the window opens, and the window closes 32 core cycles
after the select falls. 32 core cycles are more than four radio cycles, up
to three for the synchronized stop of the radio-side writes and one without
access around the change. The select
reaches the macros through a latch that is transparent while ``clk_core`` is
low, so it changes only in the low phase, with the BIST clock stopped. The
clock gate opens one cycle after the select rises and closes one cycle before
it falls.

The BIST ports are timed as core paths in the functional mode, and no new
timing mode is added. The macros' timing views give read data only from the
functional clock pin, so the compare of a test read is timed from the
functional clock of the same macro. Its real launch is the BIST clock pin, and
the flat timing check corrects each compare path's slack by the difference
between the two pins' arrivals (section 11.1). The repair on the routed
design does the same before it starts: on the extraction of the routed
database, every register behind the memory test's gate gets as setup
uncertainty the SDC's for ``clk_core`` plus the largest lateness of a BIST
clock pin against the read clock pin of its port, so that the repair mends
the compares against the clock that launches them. The repair aims at
0.10 ns of setup, the aim of the flat timing.

12.4 Start, schedule and the return to function
-----------------------------------------------

The test is started through ``MBIST_CTRL`` (FDE equalizer: interface, section
8). A start is accepted only while the equalizer is disabled, the pilot is not
armed, no block runs, the zeroing pass is done and no test runs. Any other start is refused and
changes nothing but the refused flag, so a running test goes on.

The table gives the schedule of an accepted start in core cycles, counted
from the cycle A of the write access (FDE equalizer: interface, section 6.1).
A half cycle marks the falling edge inside a cycle.

=========================================== ================== ==================
Event                                       Top                Branches
=========================================== ================== ==================
Start seen, accepted or refused             A + 1              A + 3
Test window opens, init_done falls          A + 2              A + 4
BIST select rises at the macros             A + 34.5           A + 36.5
BIST clock gate opens                       A + 35             A + 37
First and last of 17,920 operations         A + 37, A + 17,956 A + 39, A + 17,958
Zeroing pass writes                         A + 17,993 to      A + 17,995 to
                                            A + 18,248         A + 18,250
=========================================== ================== ==================

The test therefore takes 17,996 core cycles (130.2 us) from the write to
done, and 18,253 cycles (132.0 us) until the zeroing pass is done and blocks
can start again. A start with the compare check keeps the same schedule.

The overlap-save buffer's write port belongs to the test while it runs, so
chips captured during the test are lost. The test ends with both levels'
zeroing pass of section 7.4, which starts when the test window has closed, which writes zero to every word of the bin,
covariance and weight memories, and the first block started after it takes
zeros for its older half, as after a core reset. The overlap-save buffer and
the FFT work memory are written before they are read in every block. The
registers, the refresh count and the covariance LFSR keep their values. The
branches' block tracking waits with the early-word copies while the window
is open and catches up with the radio side after it, and n is loaded from
branch 0's ``blk_count`` as in section 7.6. While the test and its zeroing pass run, the sequencer starts,
skips and passes over no block, and the pilot queue takes no word.

12.5 Resets and scan
--------------------

A core reset ends a test at once. It clears the controllers, the compare
units and the test's registers, releases the BIST ports and closes the BIST
clocks, and the usual zeroing pass follows. A register reset and a radio
reset leave a running test alone, since the controllers and the test's
registers run on ``clk_core``.

The controllers' and compare units' registers are scan flops on the core
chains, and their clock gate has its test enable on ``scan_en``. In shift the
wrappers block every BIST access, as they block functional accesses. In a
capture cycle the controllers may issue accesses from their scanned state, so
ATPG treats the memories' outputs as unknown, as before.

13. Spare cells and revision field
==================================

13.1 Spare cells
----------------

Each level carries spare cells for later changes in metal alone. They stand
in clusters of about ten, spread over the standard-cell area near the logic,
and none stands in a memory channel, the branch's pocket, a corner zone or a
channel between levels. A cluster holds the cells of the table below.

============= ======================= ========
Kind          Cell                    Count
============= ======================= ========
NAND          ``sg13g2_nand2_1``      1
NAND          ``sg13g2_nand3_1``      1
NOR           ``sg13g2_nor2_1``       1
Inverter      ``sg13g2_inv_1``        1
AND-OR        ``sg13g2_a21oi_1``      1
Multiplexer   ``sg13g2_mux2_1``       1
XOR           ``sg13g2_xor2_1``       1
Buffer        ``sg13g2_buf_1``        1
Flip-flop     ``sg13g2_dfrbp_1``      2
Tie-high      ``sg13g2_tiehi``        1
Tie-low       ``sg13g2_tielo``        3
============= ======================= ========

The spares make up about 2% of each level's cells and are counted in the
outline at 52% starting utilization. Their inputs are tied to the cluster's
tie cells, each of which drives at most eight inputs, and their outputs are
open. The spare flip-flops have their clock
pin tied low and their reset inactive, so they stay off the clock tree and
the scan chains. The layout keeps every spare through every stage up to the
patch stage, which may take spares for a change and lists each with its use
(section 13.3).

13.2 Revision field
-------------------

``ID[3:0]`` is the metal revision. Each of its bits is driven by one of a
pair of tie cells, a tie-high and a tie-low, behind the wrapper ``rev_tie``.
The eight cells stand side by side beside the register block, so a metal-only
change sets a bit by moving its net to the other cell of its pair, without
touching the base layers. Release 1.3 reads ``ID`` as ``0x0FDE0130``: part
``0x0FDE`` in bits 31:16, major release 1 in 15:8, base-layer release 3 in
7:4 and metal revision 0 in 3:0.

13.3 Base layout and patch stage
--------------------------------

Both levels are laid out from their base netlists, which synthesis gives
from the base RTL: release 1.3.2's RTL, the present RTL with the two repairs
of release 1.3.3 taken out. The flow runs on them from the floorplan to the
eco stage, and its base stage saves and extracts that database, which is
release 1.3.2's layout, clock trees included. The patch stage then carries
the RTL's difference from the base into the routed database, and the final
stage saves and extracts the result. The table gives the patch of each
level.

============== ============================================================ ===================
Level          Change                                                       Cells
============== ============================================================ ===================
``fde_branch`` the 112 early-word registers of ``fde_osb`` move from the    none added, removed
               tracking reset to the core reset: 9 subtrees of the          or moved
               tracking reset's buffer tree that drive early-word
               registers alone take their input from the core reset's
               tree, and 8 registers on shared nets move by themselves
``fde_top``    the sequencer's 18 arm registers take the logic that         193 added, 90
               synthesis gives them from this RTL, placed beside the        removed, none moved;
               sequencer in the room of filler cells and repaired for       one spare taken
               setup alone; the base's gates that then drive nothing go;
               the settle register's data passes a spare multiplexer that
               gives 0 while ``arm_pulse`` is high
============== ============================================================ ===================

The branch's patch is a change of metal alone. The top's adds cells in the
room of fillers with every other cell fixed, so that the base's placement,
clock trees, ports, pins and outline stay. Sign-off holds each patched
layout to its base in these respects, and proves its netlist equal to the
netlist synthesized from the present RTL. The top's timing views of the
branch are those of its base layout up to the top's base stage, and those
of the patched branch from its patch stage on. A later change of the RTL
keeps this base as long as the patch stage can carry the difference, with
the patch of the base RTL and the stage's edits changed with it.

Appendix A. Solver and MAC order per bin
========================================

The tables below are printed by the reference model
(``python3 model/fde_model.py --order``) from the constants of section 5.3.
For each bin they give whether the solver's three covariance reads and its
estimate read come before or after the MAC pass writes that bin in the same
block, and whether the solver's weight write comes before or after the MAC
pass reads the weight. The first table is for one solver lane.

=========== ============================= ============ ============
Bins        R(k-1), R(k), R(k+1) reads    h(k) read    W(k) write
=========== ============================= ============ ============
0 to 33     before, before, before        before       before      
34 to 35    before, before, before        before       after       
36          after, before, before         after        after       
37 to 63    after, after, after           after        after       
64 to 105   before, before, before        before       before      
106 to 108  before, before, before        before       after       
109 to 127  after, after, after           after        after       
128 to 178  before, before, before        before       before      
179 to 180  before, before, before        before       after       
181         before, before, before        after        after       
182 to 191  after, after, after           after        after       
192 to 250  before, before, before        before       before      
251 to 253  before, before, before        before       after       
254 to 255  after, after, after           after        after       
=========== ============================= ============ ============

The second table is for two lanes.

=========== ============================= ============ ============
Bins        R(k-1), R(k), R(k+1) reads    h(k) read    W(k) write
=========== ============================= ============ ============
0 to 33     before, before, before        before       before      
34 to 35    before, before, before        before       after       
36          after, before, before         after        after       
37 to 63    after, after, after           after        after       
64 to 105   before, before, before        before       before      
106 to 107  before, before, before        before       after       
108         after, before, before         after        after       
109 to 127  after, after, after           after        after       
128 to 178  before, before, before        before       before      
179 to 180  before, before, before        before       after       
181         before, before, before        after        after       
182 to 191  after, after, after           after        after       
192 to 250  before, before, before        before       before      
251 to 252  before, before, before        before       after       
253         before, before, before        after        after       
254 to 255  after, after, after           after        after       
=========== ============================= ============ ============
