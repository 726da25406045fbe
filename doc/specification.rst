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

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks are asynchronous to each other.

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
``rst_radio_n`` and synchronizes them itself.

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
takes its port budget. The sample, pilot and output interfaces are described
in the interface document.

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
``scan_in``         in        34     chain's own  south
``scan_out``        out       34     chain's own  south
=================== ========= ====== ============ ==========================================

Scan chain c of branch a is ``scan_in[6a+c]`` and ``scan_out[6a+c]`` (c = 0 to
4 on ``clk_core``, c = 5 on ``clk_radio``). Chains 24 to 31 are the top's own
``clk_core`` chains, chain 32 its ``clk_radio`` chain and chain 33 its
``clk_reg`` chain. The RTL ties every ``scan_out`` to 0; the chains are
stitched after placement.

3.2 fde_branch
--------------

Every bus between a branch and the top is registered on both sides of the
boundary, except the sample inputs, which go straight to the capture
registers, and ``cap_en``, which comes from a top register on ``clk_radio``.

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
one-cycle registered read: an access presented in cycle t returns its read
data in cycle t+1, and the data holds until the next read of that port. The
two-port wrapper has one write port (A) and one read port (B).

================= ====== ===== ================================== ========================================= =====================================
Wrapper           Level  Count IHP macro                          sky130 macro                              Contents
================= ====== ===== ================================== ========================================= =====================================
``mem_2p256x32``  branch 2     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` ``sky130_sram_1kbyte_1rw1r_32x256_8``     overlap-save buffer, FFT work memory
``mem_1p256x64``  branch 1     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` bin memory: X(k) in 31:0, H(k) in 63:32
``mem_1p256x64``  top    4                                                                                  covariance terms, four per memory
``mem_1p256x64``  top    2                                                                                  weights, two antennas per memory
================= ====== ===== ================================== ========================================= =====================================

The wrapper ports are given below.

.. code-block:: verilog

   module mem_2p256x32 (
     input         wr_clk,  input wr_en, input [7:0] wr_addr, input [31:0] wr_data,
     input         rd_clk,  input rd_en, input [7:0] rd_addr, output [31:0] rd_data,
     input         scan_en
   );
   module mem_1p256x64 (
     input         clk, input en, input wr, input [7:0] addr,
     input  [63:0] wr_data, input [63:0] wr_mask, output [63:0] rd_data,
     input         scan_en
   );

The IHP macros' ``A_DLY`` and ``B_DLY`` pins are tied to 1 and their BIST
inputs to 0. ``scan_en`` blocks every memory access while scan shifts. Clock
gates sit behind ``clock_gate`` (IHP ``sg13g2_slgcp_1``, sky130
``sky130_fd_sc_hd__sdlclkp_1``), synchronizers behind ``sync_2ff`` and reset
synchronizers behind ``reset_sync``.

.. code-block:: verilog

   module clock_gate (input clk, input en, input test_en, output gclk);
   module sync_2ff   #(parameter WIDTH = 1) (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module reset_sync (input clk, input rst_n, input scan_mode, output rst_sync_n);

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
word registers, and only then advances its ``blk_count`` output. The top
therefore sees a block as complete only once its early words are safe.

5.2 Advance enable
------------------

A block lasts 4,608 core cycles. Every core unit of both levels runs on one
advance enable, so every event inside a block happens at a fixed number of
advance cycles from the block start. Advance cycle c of a block is the c-th
clock cycle with the advance enable high after the block start cycle, which
is cycle 0 and always has the enable high. The enable is decided two cycles
ahead in ``fde_seq``, registered once in the top (``adv_in`` of every branch)
and once more on each side, so both levels see it in the same cycle. It is
low only while the MAC pass waits for a pilot word, or for room in the output
queue. Every register, memory access and counter of the schedule moves only
in advance cycles. The product path from the branch's product register to the
output port runs on its own valid bits instead, so a held cycle never delays a
bin already in it.

5.3 Block schedule
------------------

The table gives the schedule of one block in advance cycles from its start.
The reference model takes every constant from this table.

==================== ==================================================== ===============================================
Step                 Advance cycle                                        Access
==================== ==================================================== ===============================================
block start          0                                                    ``blk_start`` registered in the branch
FFT stage 1          1 to 270                                             overlap-save buffer, early words, work memory
FFT stage 1 read     older-half word i (4 to 127) read by 2i + 8          overlap-save buffer port B
FFT stage 8 writes   1,876 to 2,149                                       bin memory, X(k) in 31:0
MAC bin k            2,150 + 8k                                           bin memory read of X(k), H(k); weight memory read of W(k)
estimate write       2,150 + 8k + 12                                      bin memory write of H(k) in 63:32
residual at top      2,150 + 8k + 9 to 2,150 + 8k + 16                    ``res_word`` in the top's input register
covariance read      2,150 + 8k + 21                                      covariance memories, bin k
covariance write     2,150 + 8k + 25                                      covariance memories, bin k
product register     loaded in the clock cycle after advance cycle 2,150 + 8k + 7, ``prod_valid`` high for one clock
solver slot j, lane L start s = 8 + 32L + 68j                            
solver R reads       s, s + 1, s + 2                                      covariance memories, bins k - 1, k, k + 1
solver h read        s + 4, or the burst slot (5.4)                       bin memories of all branches, H(k)
solver W write       s + 140                                              both weight memories, bin k
block done           4,472                                                next block may start in the following cycle
==================== ==================================================== ===============================================

Every bus between the levels is registered on both sides. A request that the
top registers in advance cycle c is in the branch's input register in cycle
c + 1. For the estimate read, the top registers ``est_req`` in cycle t - 1,
the branch reads its bin memory in cycle t, registers ``est_word`` in t + 2,
and the top's input register holds it in t + 3. For the MAC pass, the top
registers P(k) for the branches in cycles 2,150 + 8k to 2,150 + 8k + 7 and
W(k) in 2,150 + 8k + 2 to 2,150 + 8k + 9. The branch registers E(k) in
``res_word`` in cycles 2,150 + 8k + 8 to 2,150 + 8k + 15.

5.4 Memory ports by phase
-------------------------

Each single-port memory is shared by fixed phases of the cycle count modulo 8,
so no two accesses meet. The MAC pass starts at 2,150, which is 6 modulo 8.
The table gives each memory's accesses and their phases.

============== ======================================= ==============
Memory         Access                                  Phase (mod 8)
============== ======================================= ==============
bin            MAC read                                6
bin            MAC estimate write                      2
bin            solver estimate read, lane 0 and 1      0 or 4
bin            FFT stage 8 write                       every cycle of 1,876 to 2,149
covariance     MAC read                                3
covariance     MAC write                               7
covariance     solver reads                            0 to 2 or 4 to 6
weight         MAC read                                6
weight         solver write                            0 or 4
============== ======================================= ==============

Stage 8 writes the bin memory in every cycle of its window, so a solver
estimate read whose cycle s + 4 falls in 1,856 to 2,149 is moved to a burst
at 1,856, 1,858 and so on, in the order of the reads' own cycles. With one
lane these are slots 28 to 31 (reads at 1,856 to 1,862); with two lanes,
eight reads at 1,856 to 1,870. The solver holds the estimates read in the
burst until their slots, up to four bins for each lane. This differs from the
architecture's two-bin buffer because the 274-cycle window spans four solver
slots.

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
covariance term              16      diagonal: min(|E|^2 >> 15, 32767); off-diagonal: sat(E_i conj(E_j) >> 15)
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

7. Sequencer
============

7.1 Block start
---------------

``fde_seq`` keeps the 16-bit index n of the next block to consider. It starts
block n when all of the following hold: every branch shows n complete
(``blk_count`` - n mod 256 is 1 to 127), the previous block is done, the
enable bit is set, the pilot is armed with a start block S such that
n - S mod 65,536 is below 32,768, the zeroing pass has ended in both levels,
and the radio is not in reset. A block that is complete but not eligible
because the equalizer is disabled, not armed or before S is passed over at
once. Each started block increments the refresh count r. The first block
started after a core reset, and block 0 after a radio reset, take zeros for
their older half (``blk_zero_old``). Every other block, including one after
a skip, reads its stored older half.

7.2 Skipped blocks and skew
---------------------------

A block must start within 128 core cycles of the first branch showing it
complete, since the radio side overwrites its older half from then on. The
sequencer keeps the age of the newest complete block. Block n is skipped when
a later block is already complete, or when its age reaches 128 before it can
start. A skipped eligible block increments the skip count and discards its
256 pilot words after the running block's MAC pass has taken its own. If a
branch has not shown n complete when n is skipped for age, the sticky skew
flag is set. The tolerance of 128 cycles lets one stream trail the others by
up to three chips (108 cycles) with exact results. A stream that trails by
four chips or more makes every block skip and sets the skew flag.

The tolerance is derived as follows. The earliest branch's early-word copy and
count crossing take at most 12 cycles, the start reaches the branches 2 cycles
after the decision, and stage 1 reads older-half word 4 by cycle 16, so word 4
is read at most 158 cycles after the earliest block end. The radio side writes
that word 180 cycles after the block end, one sample every 36 core cycles.

7.3 Pilot stream
----------------

After a core reset ``pil_ready`` stays low until software arms the pilot by
writing the start block S to ``ARM``. The pilot source must then send the 256
words of block S, bin 0 first, followed by those of every later block that is
started or skipped. An arm write that takes effect when S is behind n sets the
arm-late flag and leaves the pilot disarmed. Clearing the enable bit lets the
running block finish, then disarms the pilot and flushes the pilot queue. A
radio reset does the same: the running block takes its remaining pilot words,
then the pilot is disarmed, the queue flushed and the radio-reset flag set.
No block starts until software arms the pilot again.

7.4 Zeroing after a core reset
------------------------------

After a core reset each level writes zero to every word of its bin,
covariance and weight memories, 256 cycles in parallel, before any block
starts. The diagonal loading and the pivot floor reset to 64 and 16. A pivot
floor written as 0 acts as 1. Covariance updates begin with the first started
block.

7.5 Configuration
-----------------

The sequencer copies ``CONFIG``, ``DLOAD`` and ``PFLOOR`` into shadow registers
at each block start, and the whole block uses those copies. A register write
in the middle of a block therefore takes effect at the next block.

8. Clock gating, test and size
==============================

Coarse clock gates sit near the root of each unit's tree (FFT, MAC, solver,
covariance accumulator and smoother) and close while the unit is idle; their
enables are registered beside the gate. Fine gates are inferred from register
enables. With the enable bit cleared only the sequencer, the register port,
the synchronizers and the radio-side capture toggle. At least 90% of the core
flops sit behind a clock gate.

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
