.. ===========================================================================
.. integration.rst  FDE equalizer integration notes for the chip
.. ===========================================================================

====================================
FDE equalizer: integration notes
====================================

1. Design
=========

The FDE equalizer is handed to the chip as the hardened block ``fde_top``. It
contains four placements of the hardened partition ``fde_branch``, one for
each antenna, around a strip that holds the top's shared logic and six
memories. Both levels use the IHP SG13G2 standard cells and the kit's
``RM_IHPSG13`` SRAM macros, and both run on one supply pair. Ports and
registers are specified in FDE equalizer: interface. Section 10 lists the
hand-off views of each level and the runs that made them.

Unless a figure names another run, the layout figures below are those of
release 1.3.4, as built from a clean checkout of commit c4ffa1a in the run
release_1_3_4. Release 1.3.4 is signed off at both levels, and its open
items stand in section 11. Releases 1.3.3 (commit 443f47f), 1.3.2 (commit
e462ee9), 1.3.1 (commit c370527) and 1.3 (commit 1c09588) have the same
ports, outlines and pins. Release 1.3.3 repairs two defects of the RTL,
and release 1.3.4 carries those repairs into the layouts of release 1.3.2.
Release 1.3 was not signed off at the top. Section 10.3 gives what changed
since release 1.0.

2. Floorplan, pins and keep-outs
================================

2.1 Outline
-----------

``fde_top`` is 4,039.68 um wide and 1,716.12 um tall (6.933 mm2), and is
placed in orientation R0, so that its pins face the edges that FDE equalizer
on IHP SG13G2: specification, section 3.1, gives them. ``fde_branch`` is
1,244.64 um by 831.60 um. The top
places it four times, two on each side of the strip: ``u_branch0``
north-west, ``u_branch1`` south-west, ``u_branch2`` north-east and
``u_branch3`` south-east. The east copies are mirrored about the vertical
axis, so every branch faces the strip with its inner edge, and the two
branches on each side stand 37.8 um apart.

Each level keeps 7.68 um at its west and east edges and 7.56 um at its south
and north edges between its outline and its rows. The routing tracks of
Metal1 to Metal5 start at the block's origin, 0.48 um apart in x and 0.42 um
apart in y, and every signal pin sits on them.

2.2 Pins
--------

The signal pins of ``fde_top`` lie on three edges, and the north edge has
none. Each pin is a rectangle 0.2 um wide that reaches 0.72 um into the block
from its edge. The table gives the pins of each edge, with positions from the
block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 16 52

   * - Edge
     - Layer
     - Pins
     - Place
     - Order
   * - west
     - pairs on Metal3 and Metal5, a pair every 0.42 um
     - 102
     - y 847.56 to 868.56 um, in the channel between the west branches
     - North to south: ``clk_radio``, ``rst_radio_n``, then for antenna 0
       to 3 ``smp<a>_valid`` and ``smp<a>_data[23:0]``. The first port of
       each pair is on Metal3.
   * - east
     - pairs on Metal3 and Metal5, a pair every 0.42 um
     - 80
     - y 849.66 to 866.04 um, in the channel between the east branches
     - North to south: ``pil_valid``, ``pil_data[31:0]``, ``pil_ready``,
       ``out_ready``, ``out_valid``, ``out_bin[7:0]``, ``out_data[35:0]``.
       The first port of each pair is on Metal3.
   * - south
     - Metal2, every 1.92 um
     - 157
     - x 1,862.40 to 2,173.44 um, below the strip
     - ``clk_core`` at x 2,019.84 um. Eastward from 7.68 um beyond it:
       ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``. Westward
       from 7.68 um beyond it: ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[37:0]``, ``scan_out[37:0]``.

Buses run from the top bit down in the direction of the order. Inside the
top, the 250 signal pins of each branch lie on its inner edge on Metal3,
0.84 um apart, with ``clk_core`` at the middle of the edge.

2.3 Keep-outs
-------------

The abstract of ``fde_top`` closes every layer from Metal1 to TopMetal2 over
the whole outline, so the chip places no cell and routes no wire over the
block. The table gives what the chip must leave around it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Block outline
     - No chip cell or wire on any layer, Metal1 to TopMetal2. The chip's
       TopMetal2 straps meet the supply pins at the west and east edges
       (section 6.1).
   * - Pin groups
     - The tracks in front of each group stay open on the pins' layers, so
       that every wire leaves the pin straight on its own track: Metal3 and
       Metal5 at the west and east groups, Metal2 at the south group.
   * - Placement grid
     - The block's origin lies on the chip's track grid, on a multiple of
       0.48 um in x and of 0.42 um in y, so that the pins meet the chip's
       tracks.
   * - Supply joins
     - West and east of the block, TopMetal2 at the heights of the block's
       46 supply straps stays free for the chip's straps that join them.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are asynchronous to each other, and the block generates no
clock of its own. The table gives each clock in both modes with the
uncertainty that the constraints hold, setup first and hold second.

============= ============ ========== ================= ===================
Port          ``func``     Period     ``shift``         Uncertainty
============= ============ ========== ================= ===================
``clk_core``  138.24 MHz   7.2338 ns  25 MHz (40 ns)    0.2171 ns, 0.05 ns
``clk_radio`` 30.72 MHz    32.552 ns  25 MHz (40 ns)    0.9766 ns, 0.05 ns
``clk_reg``   50 MHz       20.0 ns    25 MHz (40 ns)    0.6 ns, 0.05 ns
============= ============ ========== ================= ===================

In ``shift`` the setup uncertainty of every clock is 1.2 ns. The core
clock's coarse gates stand beside the ``clk_core`` pin of each level, and
the tree is built in parts from the pin: the ungated registers and
memories, at the top the branches' pins, and each gate's subtree. Chains of
buffers at the root balance the parts, behind the gates for the gated
ones (FDE equalizer on IHP SG13G2: specification, section 11.1). The top's
part to the branches' pins is balanced against the branch's insertion
delay as its timing views give it. The targets are 0.6 ns of skew across
every core register and memory clock pin of both levels, and at most 5.1 ns
of insertion from the ``clk_core`` port. The figures measured on the routed
die are given in section 10.2, and a chip that balances its own tree
against the block takes the insertion delays given there.

3.2 Resets
----------

``rst_core_n``, ``rst_radio_n`` and ``rst_reg_n`` are active low and
asynchronous. The chip may assert and release them at any time, and each
level synchronizes the release itself. Each reset must be held for its
minimum length with its clocks running. The constraints require the
assertion of each raw reset to reach every reset synchronizer, in the top and
across the die in the four branches, within one core period in ``func`` and
within half the shift period in ``shift``. The table gives the minimum
lengths, which FDE equalizer: interface, section 7, derives.

=============== ================================ ==========================================
Port            Minimum length                   Clears
=============== ================================ ==========================================
``rst_core_n``  8 ``clk_core`` cycles, 57.9 ns   core logic of both levels and the
                                                 acknowledge path of the register port
``rst_radio_n`` 4 ``clk_radio`` cycles, 130.2 ns radio side of both levels and the block
                                                 tracking of every branch
``rst_reg_n``   4 ``clk_reg`` cycles, 80.0 ns    ``clk_reg`` side of the register port
=============== ================================ ==========================================

At power-on the chip asserts all three together. In ``shift`` the resets
reach the flops directly, and the tester holds them high while the chains
shift (section 5).

3.3 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 3.1 and
the test inputs are static. In ``shift`` the scan chains shift at 25 MHz on
all three clocks. No mode of the block covers scan capture, so capture with
``scan_en`` low and ``scan_mode`` high has no constraints of its own. The
table gives what the chip must hold at each port in each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0, static
     - 1
   * - ``scan_mode``
     - 0, static
     - 1, static
   * - ``scan_in[37:0]``
     - any value, not used
     - chain data
   * - ``rst_core_n``, ``rst_radio_n``, ``rst_reg_n``
     - as section 3.2
     - held high
   * - sample, pilot, ``out_ready`` and register port inputs
     - the streams and the register port
     - held at any constant value
   * - ``pil_ready``, ``out_valid``, ``out_data``, ``out_bin``, ``reg_ack``,
       ``reg_rdata``
     - valid
     - follow the chain contents and must be ignored
   * - ``scan_out[37:0]``
     - not used
     - chain data

After a shift, the flops hold scan data and the memories their last
contents, so the chip asserts the three resets as at power-on before the
block is used in ``func``.

4. Port budgets
===============

4.1 Budgets
-----------

Each interface's budget applies to every port of it in its own direction.
The minimum input and output delays are 0 ns. The table gives the maximum
delays that the chip's logic may take outside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 32 12 20 20

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - samples
     - ``smp<a>_valid``, ``smp<a>_data``
     - ``clk_radio``
     - 13 ns in
     - 12 ns in
   * - pilot spectrum
     - ``pil_valid``, ``pil_data``, ``pil_ready``
     - ``clk_core``
     - 3.3 ns in and out
     - 12 ns in and out
   * - combined spectrum
     - ``out_valid``, ``out_data``, ``out_bin``, ``out_ready``
     - ``clk_core``
     - 3.6 ns in and out
     - 12 ns in and out
   * - register port
     - ``reg_*``
     - ``clk_reg``
     - 9 ns in and out
     - 12 ns in and out
   * - scan
     - ``scan_in[c]``, ``scan_out[c]``
     - chain c's own
     - 30% of the clock's period
     - 12 ns in and out

Budgets count from the mean arrival of the interface's clock at the block's
own registers, as sign-off measures a block without pads, so the block's
clock insertion does not come out of them. The timing views carry that
insertion in their arcs (section 10.2 gives its size), so a chip timing run
with them accounts for it. Sign-off holds the registers on port paths within
300 ps of that mean, or 500 ps where memories share the tree, and in
release_1_2 it found them within 0.213 ns at the top and 0.046 ns at
the branch.

4.2 Driver and load
-------------------

The constraints and the specification's limits assume the same driver and
load at every port of both levels, in both modes. The table gives them.

=================== ===================================== ==========================================
Level               Inputs                                Outputs
=================== ===================================== ==========================================
``fde_top``         driven by ``sg13g2_buf_4``, clocks,   10 fF, scan outputs included
                    resets and scan included
``fde_branch``      driven by ``sg13g2_buf_4``, standing  10 fF, standing for the top's input
                    for the top's registers and buffers   registers and buffers
=================== ===================================== ==========================================

A chip driver weaker than ``sg13g2_buf_4``, or a load above 10 fF, takes
time out of the budgets of section 4.1.

4.3 Hand-off constraints
------------------------

Every port budget of both levels counts from the clock's mean arrival at the
level's own registers, not from the clock port. Each hand-off SDC expresses
this through a reference pin and a fixed offset: every ``set_input_delay``
and ``set_output_delay`` names the clock and the clock pin of one register,
and its delay adds the clock's offset (``CLOCK_reference_offset``, in ns)
for an input and subtracts it for an output. The budget thus counts from
that pin's propagated arrival plus the offset. The SDC sets the clocks
propagated, and a comment in it gives, at each corner, the mean, sign-off's
choice and the reference time.

Sign-off's procedure chooses, at each corner, the register nearest that
corner's mean, and an SDC names one register for all corners. At each
corner the hand-off takes the gap from a register's arrival to that of
sign-off's choice, each corner timed on sign-off's extraction in a session
of its own; the offset lies midway between the smallest and the largest
gap, to 0.1 ps, and the register with the smallest remaining gap (to
0.5 ps) is taken, then the one with the smaller offset. A reference pin
names a register of the routed netlist, so an SDC holds only with the
netlist and views of the same hand-off, whose manifest gives their SHA-256.
The SDC should be read once, since OpenSTA fails after an input delay that
has a reference pin is replaced or removed. The table gives the reference
pins and offsets of the hand-off of release 1.3.4 (run release_1_3_4), the
same in ``func`` and ``shift``. The registers are those of release 1.3.2,
whose layouts release 1.3.4 keeps, and the top's core offset moved by
0.1 ps.

=========== ============= =========== ============================================================= ===========
Level       Clock         Registers   Reference pin                                                 Offset (ps)
=========== ============= =========== ============================================================= ===========
fde_branch  ``clk_core``  1,310       ``u_fft.rotation_re_q[5]$_DFFE_PP0P_/CLK``                    +2.6
fde_branch  ``clk_radio`` 53          ``u_osb.radio_count[1]$_DFFE_PP0P_/CLK``                      +5.5
fde_top     ``clk_core``  5,325       ``u_solver.g_lane[0].u_lane.y_re_q[1][4]$_DFFE_PP0P_/CLK``    +14.9
fde_top     ``clk_radio`` 7           ``u_radio_reset.release_meta$_DFF_PN0_/CLK``                  -0.1
fde_top     ``clk_reg``   63          ``u_regs.rdata_q[22]$_DFFE_PP0P_/CLK``                        -0.4
=========== ============= =========== ============================================================= ===========

With these, every budgeted port of the branch gives sign-off's slack
within 3.20 ps at every corner and mode, and every port of the top within
1.62 ps (``check-handoff-sdc`` in release_1_3_4). The top's seven
``clk_radio`` registers stand together and arrive within 7.3 ps of each
other at the slow corner and 5 ps at the others. In release 1.3.1 they lay on
three subtrees up to 97 ps apart, sign-off's choice among them changed
from corner to corner, and the top's ``clk_radio`` ports missed the limit
by up to 11.97 ps.

Each level's folder holds one SPEF for each RC corner: ``_slow`` (maximum
RC), ``_typ`` (nominal) and ``_fast`` (minimum). Each is read with the
Liberty of the same corner. ``check-handoff-sdc`` times every budgeted port
of each hand-off SDC with the sign-off installation hidden, at each corner
in a session of its own, and compares its slack with the project SDC's. The
limit is 5 ps.

5. Scan
=======

Every flop is a scan flop, and every clock gate opens on ``scan_en``. The
block has 38 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``. Each
chain stays in one clock domain, so no lockup latch is needed, and no chain
ends on a synchronizer's first stage. Chain c of branch a is chain 6a + c,
where c = 0 to 4 are the branch's ``clk_core`` chains and c = 5 its
``clk_radio`` chain. Chains 24 to 35 are the top's ``clk_core`` chains, chain
36 its ``clk_radio`` chain and chain 37 its ``clk_reg`` chain. The table
gives the chains as traced and shifted on the routed netlists by
``check-scan-shift`` in release_1_2.

=============== =============== ========== ==============
Chains          Clock           Count      Flops each
=============== =============== ========== ==============
6a to 6a + 3    ``clk_core``    16         248
6a + 4          ``clk_core``    4          246
6a + 5          ``clk_radio``   4          51
24 to 34        ``clk_core``    11         424
35              ``clk_core``    1          419
36              ``clk_radio``   1          7
37              ``clk_reg``     1          63
=============== =============== ========== ==============

The chains hold 10,309 flops, 10,035 on ``clk_core``, 211 on ``clk_radio``
and 63 on ``clk_reg``. A load of the longest chain takes 424 shift cycles,
17.0 us at 25 MHz. In ``shift`` the tester sets ``scan_en`` and
``scan_mode`` as in section 3.3. ``scan_mode`` routes each reset port past
its synchronizers, so the tester controls every asynchronous reset, and
``scan_en`` blocks every memory access. The port budgets of ``shift`` are
given in section 4.1.

6. Power
========

6.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, for its cells and memories. The
memories' ``VDD!`` and ``VDDARRAY!`` pins join VDD, and their ``VSS!`` pins
join VSS, inside the block. The supply pins of ``fde_top`` are horizontal
TopMetal2 straps, to which the chip joins its grid. The table gives the
supply pins of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 10 10 46

   * - Level
     - Net
     - Layer
     - Straps
     - Width
     - Place
   * - ``fde_top``
     - VDD
     - TopMetal2
     - 23
     - 2.2 um
     - centres at y = 21.50 um + 75.6 um k, k = 0 to 22, from x 0 to
       4,039.68 um, the whole width of the outline
   * - ``fde_top``
     - VSS
     - TopMetal2
     - 23
     - 2.2 um
     - 5.2 um below each VDD strap, at y = 16.30 um + 75.6 um k, same
       length
   * - ``fde_branch``
     - VDD
     - TopMetal1
     - 32
     - 2.2 um
     - upright, centres at x = 40.18 um + 37.8 um k, from y 7.34 um to
       824.26 um
   * - ``fde_branch``
     - VSS
     - TopMetal1
     - 33
     - 2.2 um
     - upright, centres at x = 21.28 um + 37.8 um k, same length

TopMetal2 is the kit's top layer, and nothing of the block crosses over it,
so the chip joins each of the 46 straps of ``fde_top`` at the west or east
edge of the block, or both, on TopMetal2 at the strap's own height. Each
strap runs to both edges of the outline, so the chip's strap abuts it there
without entering the outline.

6.2 Grid of each level
----------------------

The branch grid ends in the TopMetal1 pins of the branch, and the top's grid
joins them. The table gives the straps of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - both
     - Metal1
     - 0.44 um
     - rows
     - rails of the standard cells
   * - both
     - Metal5
     - 2.0 um
     - 10 um
     - level straps over each memory, crossing its upright Metal4 supply
       pins, joined to TopMetal1
   * - both
     - TopMetal1
     - 2.2 um
     - 37.8 um
     - upright straps, joined to the rails. In the branch they are its
       supply pins, and in the top they cover the strip and the channels.
   * - ``fde_top``
     - TopMetal2
     - 2.2 um
     - 75.6 um, pairs 3.0 um apart
     - level straps crossing the top's TopMetal1 straps and the branches'
       TopMetal1 pins. They are the block's supply pins.

At the typical corner sign-off of release_1_3_4 reads 81.5 mW on the
sustained workload, memories included, with each branch at the 8.7 mW of
its own run. That is about 68 mA at 1.2 V.

6.3 Static drop
---------------

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. The block's drop counts from its TopMetal2 supply
pins, so the chip's own drop up to those pins comes on top of it. The table
gives each level's share and its drop at sign-off, the worse of VDD and VSS
at the workload's activity.

=============== ========== ===================== =================================
Level           Share      Measured              Run
=============== ========== ===================== =================================
``fde_top``     1.5%       0.06% (0.69 mV)       sign-off of top_45_patch e,
                                                 release_1_3_4
``fde_branch``  1.5%       0.03% (0.36 mV)       sign-off of top_45_patch c,
                                                 release_1_3_4
=============== ========== ===================== =================================

The top's figure includes the drop from its pins to the branches' pins, and
the two levels together use 0.09% of the 3%.

7. Software bring-up
====================

The register port, the registers and their rules are given in FDE equalizer:
interface, sections 4 to 6. After power-on, software starts the equalizer as
follows:

1. Hold the three resets for at least their minimum lengths with the clocks
   running, then release them. The sample streams may run throughout.
2. Wait until STATUS[10] (zeroing done) reads 1. Read ID, whose bits 3:0 give
   the metal revision of the part, and run the memory test of section 9
   where the test program asks for it.
3. Write CONFIG, DLOAD and PFLOOR where their reset values do not fit.
4. Read BLOCK_COUNT as n and write ARM with S = n + 2, modulo 65,536. Block n
   is the one being captured, so block S completes two to three block periods
   (66.7 µs to 100 µs) after the read, which leaves at least 66 µs for the
   next steps.
5. Set CTRL[0] (enable).
6. Start the pilot source at bin 0 of block S. The source may be set up
   before step 4, but the first word that it offers after the ARM write must
   be bin 0 of block S.
7. Read STATUS. Bit 8 (armed) must be 1 and bit 1 (arm late) 0. After a late
   arm, software clears bit 1 and repeats from step 4.

To stop, software clears CTRL[0]. The running block finishes, and then the
pilot is disarmed and its queue flushed, normally within one block period. The
pilot source keeps sending until then, because the running block still takes
its words. When STATUS[8] reads 0, the pilot source is stopped and set back
for the next start. Words that it sent after the last word of the running
block are discarded. With the enable clear, the clocks and sample streams keep
running and every block is passed over. This is the idle state in which the
idle power target applies. To start again, software repeats steps 3 to 7.

After a radio reset the running block finishes with its pilot words, and
then the pilot is disarmed. If the pilot was armed, STATUS[2] is set at that
moment. Software waits until STATUS[8] reads 0, writes 1 to STATUS[2] to
clear it, sets the pilot source back, and repeats steps 4 to 7. BLOCK_COUNT
restarts at 0 with the radio. An ARM written before the disarm is cancelled.

After a core reset alone, the registers hold their reset values and the pilot
is disarmed, also when an ARM write was held through the reset. Software
waits for STATUS[10] and for at least 12 µs after the release, by which time
BLOCK_COUNT has returned to the radio side's count (FDE equalizer on IHP
SG13G2: specification, section 7.6). It then sets the pilot source back and
repeats steps 3 to 7.

8. What the chip provides
=========================

The block relies on the chip for the items below.

* The three clocks of section 3.1, asynchronous to each other, with 25 MHz on
  all three in ``shift``.
* The three resets, each held for at least its minimum length, and all three
  after any scan operation.
* ``scan_en`` and ``scan_mode`` held as in section 3.3.
* Four sample streams on ``clk_radio``, one chip every eight cycles, aligned
  to within three chips (FDE equalizer: interface, section 1).
* A pilot source that follows the valid/ready rule and sends the words of
  block S and of every later block in order, bin 0 first. It offers each word
  as soon as ``pil_ready`` allows, one word every eight core cycles through
  each MAC pass. A slower source holds the schedule and costs blocks once the
  held cycles pass the margin of the specification, section 5.9. It is set
  back to bin 0 of the new start block whenever the pilot is disarmed (FDE
  equalizer: interface, section 2).
* An output sink that takes bins with ``out_ready``. Short stalls are absorbed
  by the output queue and longer ones hold the schedule. A long stall costs
  whole blocks, which SKIP_COUNT counts (FDE equalizer on IHP SG13G2:
  specification, sections 5.8 and 5.9).
* A four-phase register requester on ``clk_reg`` that drops ``reg_req``
  within two ``clk_reg`` cycles of seeing ``reg_ack`` high (FDE equalizer:
  interface, sections 4 and 7.1).
* Port timing within the budgets of section 4, with drivers and loads no
  worse than those of section 4.2.
* A supply grid joined to every TopMetal2 strap of the block (section 6.1).
* Time for the memory test of section 9, about 265 us with the clocks
  running, wherever the chip's test program runs it.

9. Memory test and metal-only changes
=====================================

9.1 Memories and test procedure
-------------------------------

The block tests its 18 SRAM macros with a March C- test of its own, run at
speed through the macros' BIST ports from the register port. The table gives
the memories.

=============== ======= =================================== ========================================
Level           Count   Macro                               Contents
=============== ======= =================================== ========================================
``fde_branch``  2 x 4   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  overlap-save buffer, FFT work memory
``fde_branch``  1 x 4   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  bin memory
``fde_top``     6       ``RM_IHPSG13_1P_256x64_c2_bm_bist``  covariance terms (4), weights (2)
=============== ======= =================================== ========================================

Each level has one test controller, and a compare unit stands beside each
memory. The top's controller starts the branches' controllers, and all 18
memories are tested together. The algorithm, its data backgrounds and the
fail-bit order are given in FDE equalizer on IHP SG13G2: specification,
section 12, and the registers in FDE equalizer: interface, sections 5 and 8.
No test pin reaches the block's edge.

Software tests the memories as follows, with the clocks running and no reset
asserted:

1. Clear CTRL[0] (enable) and wait until STATUS[8] (armed) and STATUS[9]
   (block running) read 0 and STATUS[10] (zeroing done) reads 1.
2. Write MBIST_CTRL with bit 0 and bit 1 set (compare check). Wait until
   MBIST_CTRL reads done, then check that MBIST_FAIL reads ``0x3FFFF``.
3. Write MBIST_CTRL with bit 0 set alone. Wait until it reads done, then read
   MBIST_FAIL. A set bit names a failing memory.
4. Check that STATUS[3] (start refused) reads 0. Wait until STATUS[10] reads
   1, then start the equalizer with steps 3 to 7 of section 7. BLOCK_COUNT is
   read in step 4 after STATUS[10] has risen, so that block S is captured
   after the test.

Step 2 proves the compare and fail path of every memory, and may be left out
where test time matters. The memories hold no equalizer state after a test.
The zeroing pass that follows it clears the bin, covariance and weight
memories, and the first block started takes zeros for its older half, as
after a core reset.

9.2 Run time
------------

A test takes 17,996 core cycles from the start write to done, 130.2 us at
138.24 MHz, and the zeroing pass after it ends 18,253 cycles (132.0 us) after
the write. A test with the compare check takes as long, so the procedure
above with step 2 takes about 265 us plus the register accesses. The
specification, section 12.4, gives the schedule cycle by cycle.

9.3 What the test finds
-----------------------

March C- over the seven backgrounds finds, in every word and bit, the faults
of the table below, for the ports that the function uses.

============================== ================================================
Fault                          Found by
============================== ================================================
Stuck-at 0 or 1                every background, M1 to M5
Transition up or down          M1 to M4
Address decoder                the up and down orders of M1 to M4
Coupling between two words     M1 to M4, idempotent, inversion and state
Coupling between two bits      the seven backgrounds, one of which sets the
of a word                      two bits to different values
============================== ================================================

The unit testbench ``mbist`` plants each of these in models of both memory
shapes and sees each reported on the right memory's fail bit alone.

The test does not find the following.

* Retention faults, since the test has no pause between its writes and its
  reads.
* Read faults that leave the read word right but change the cell, since
  every read of M1 to M4 is followed by a write to the same word and M5
  reads each word once. The unit testbench keeps two such faults as listed
  misses.
* Faults of the single-port memories' bit write mask, which the test holds at
  all ones. The bin memory's functional writes of 32-bit halves rely on it.
* Faults that show only when both ports of a two-port memory access one word
  in the same cycle, and faults of port A's read path and port B's write
  path, which the function never uses.
* Linked faults and neighbourhood pattern-sensitive faults beyond those that
  March C- covers.
* Delay faults of the functional address, data and enable paths in front of
  the BIST multiplexers inside the macros. These are covered by scan of the
  logic up to the macro pins and by the functional run, not by the test.

Scan still does not reach through the memories. In ``shift`` ``scan_en``
blocks every functional and test access, and in a capture cycle the memories'
read data are not controlled, so ATPG must treat every memory output as
unknown.

9.4 Spare cells
---------------

Each level carries spare cells for a later change in metal alone, in
clusters of ten with their tie cells, spread over the standard-cell area
near the logic and outside every memory channel, pocket, corner zone and
channel between the levels. The specification, section 13.1, gives a
cluster's cells. The table gives the spares of the routed layouts of
release 1.3.4, as ``check-spares`` lists them; they are those of releases
1.3 to 1.3.3.

=============== ========== ============ ============ ===================
Level           Clusters   Spare cells  Tie cells    Per die
=============== ========== ============ ============ ===================
``fde_branch``  32         320          128          four times
``fde_top``     97         970          388          once
=============== ========== ============ ============ ===================

The die thus holds 2,250 spare cells, 2% of the cells of each level as
synthesized. Each cluster's inputs are tied to its own tie-high cell (the
flip-flops' resets) and three tie-low cells, and every output is open. The
flip-flops' clock pins are tied low, so they stand off the clock tree and
the scan chains. The spares are fixed and marked ``dont_touch`` in the
layout, and ``build/LEVEL/layout/spares.plan`` gives the place of each
cluster.

A metal-only change that uses a spare clears its fixed and ``dont_touch``
flags, cuts the spare's inputs from the tie net and joins them and its
output to the nets of the change in the metal and via layers, and routes
them again. The change lists each spare that it takes, with its use, in
``build/LEVEL/layout/patch.spares``, and ``check-spares`` holds the listed
spares to their places and every other spare to its ties. Where the
change needs a flip-flop, the spare's clock pin moves from the tie cell to
a leaf of the clock tree beside it, and its skew is checked again. The
patch stage of release 1.3.4 takes one spare of the top, the multiplexer
of cluster 25, for the sequencer's settle register (FDE equalizer on IHP
SG13G2: specification, section 13.3).

9.5 Revision field
------------------

``ID[3:0]`` reads the metal revision, 0 in releases 1.3 to 1.3.4, whose
``ID`` reads ``0x0FDE0130`` alike. Each bit is driven by
one of a tie-high and tie-low pair. The eight cells stand side by side beside
the register block of the top. A metal-only change that sets bit i moves the
net of ``ID[i]`` from the tie-low cell of pair i to its tie-high cell, in
metal and vias alone, and so reads the new revision through the register
port.

10. Hand-off views and measured figures
=======================================

10.1 Views
----------

``make handoff`` gathers the views of each level in ``build/handoff/<level>/``
with a manifest (``manifest.json``) that gives each view's SHA-256 and size,
the commit that built them and whether the checkout held uncommitted
changes, and a list of SHA-256 sums for ``sha256sum -c``. The views of
release 1.3.4 come from the routed layouts of top_45_patch c and e, the
patched layouts of release 1.3.2. The run release_1_3_4 built them from a
clean checkout of commit c4ffa1a, and the record of that run lists the
manifests' checksums, as the records of the earlier releases do for
theirs. The table gives each view with the corner and mode that it belongs
to.

.. list-table::
   :header-rows: 1
   :widths: 27 33 22 18

   * - File
     - Content
     - Corner
     - Mode
   * - ``<level>.gds``
     - layout with the cells and memories, at the top with the branch
       merged in
     - none
     - none
   * - ``<level>.lef``
     - abstract, every used layer closed but for the pins
     - none, written in the slow session
     - none
   * - ``<level>_slow.lib``
     - timing view
     - 1.08 V, 125 C, cells and memories, maximum RC
     - ``func``
   * - ``<level>_typ.lib``
     - timing view
     - 1.2 V, 25 C, cells and memories, nominal RC
     - ``func``
   * - ``<level>_fast.lib``
     - timing view
     - 1.32 V, -40 C cells, -55 C memories, minimum RC
     - ``func``
   * - ``<level>.v``
     - routed netlist, with filler and tap cells
     - none
     - both
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's parasitics of each RC corner: the nominal extraction
       with its capacitance 12% over at slow and 12% under at fast
     - the corner in the name
     - both
   * - ``constraints/<level>.func.sdc``
     - stand-alone constraints of ``func``, crossing bounds included
       (section 4.3)
     - every corner
     - ``func``
   * - ``constraints/<level>.shift.sdc``
     - stand-alone constraints of ``shift``, crossing bounds included
     - every corner
     - ``shift``

Each timing view is written in a session of its own corner with the
functional SDC, without its driving cells, so that no arc counts a port
driver. The top's views are written with the branch's views of the same
corner in place. The views leave out path exceptions with ``-through`` or
``-to``, which makes them pessimistic on the crossings that such exceptions
relax. No timing view covers ``shift``, so the chip times ``shift`` with the
netlist, the parasitics and the shift SDC. The kit has no memory view at
-40 C, so the fast views take the memories' -55 C view.

10.2 Measured figures
---------------------

The table gives figures of the routed top, with each branch's routed netlist
and parasitics in place, timed flat by ``check-flat-timing`` and
``check-clock-tree`` on the layouts that a clean checkout of the release
1.3.4 commit built in the run release_1_3_4, release 1.3.2's layouts with
the patch of the RTL repairs. Each corner is timed with its own
extraction.

=============================== =============================================
Figure                          Value
=============================== =============================================
setup slack, slow corner        +0.138 ns in ``func``, +1.575 ns in ``shift``
hold slack, fast corner         +0.108 ns in ``func``, +0.108 ns in ``shift``
=============================== =============================================

The worst setup path at the slow corner is the read data of ``u_cov3``
into its memory test compare registers, with the solver's lanes next.
With their launch moved to the BIST clock pin, the compares keep
+0.138 ns, since the BIST clock and the read clock of ``u_cov3`` arrive
within 1 ps of each other.

A chip that balances its own clock tree against the block needs the
block's insertion delays. The table gives the late arrivals with the 5%
derate, from each clock port to every register and memory clock pin of the
die, in ``func``. The core clock reaches 10,560 flops and 22 memory clock
pins, and the memories' 26 BIST clock pins, which the table counts.

============= ===================== ===================== =====================
Clock         Slow (ns)             Typical (ns)          Fast (ns)
============= ===================== ===================== =====================
``clk_core``  2.43 to 2.90          1.54 to 1.83          1.06 to 1.26
``clk_radio`` 3.16 to 3.52          1.92 to 2.16          1.25 to 1.40
``clk_reg``   0.47 to 0.48          0.30 to 0.31          0.21 to 0.21
============= ===================== ===================== =====================

The memories' clock pins arrive about 0.25 ns before the top's registers
and 0.1 ns before the branch's, by design (specification, section 11.1),
and the earliest core clock pin is the clock pin of ``u_cov0``. The core
clock's skew across the die is 0.47 ns at the slow corner, as in releases
1.3.1 and 1.3.2, against 0.48 ns in release 1.3.3, 0.62 ns in release 1.3
and 0.51 ns in release 1.2.

The branch's own insertion from its ``clk_core`` pin, as its timing views
give it at the sharpest input edge, is 0.86 ns to 1.04 ns at the slow
corner, 0.55 ns to 0.67 ns at the typical and 0.38 ns to 0.47 ns at the
fast.

Timed flat over two steady block periods by ``check-idle-power`` in the same
run, the standard cells of the whole die draw 66.7 mW at full load and
8.1 mW in the idle state of section 7 at the typical corner, which is
12.1%. The sequencer's patched arm registers keep +0.22 ns of setup at the
slow corner in the final stage of the flow.

10.3 Changes since release 1.0
------------------------------

Release 1.0 is commit 3d2f07b. Release 1.1 changes the layouts and their
views, not the RTL, the ports or the outlines. The coarse clock gates of
both levels stand beside their ``clk_core`` pin, with the tree built in
parts from there (section 3.1). The core clock's insertion at the slow
corner changed from 2.77 ns to 3.14 ns to 2.41 ns to 2.78 ns, so a chip
that balanced its tree against release 1.0 must take the table above. The
repair on the routed design aims at the sign-off margins on each corner's
own parasitics, and the worst setup slack of the die is +0.053 ns against
+0.143 ns. The reference pins and offsets of the hand-off SDCs are chosen
again from the new trees (section 4.3).

Release 1.1.1 is commit 502cfd1. The top's TopMetal2 supply straps, which
ended 7.68 um inside the outline in releases 1.0 and 1.1, run to its west
and east edges, so that the chip's straps meet them without entering the
block's obstruction (section 6.1). Placement, routing and netlists are
those of release 1.1. Among the views, the top's GDS and abstract changed,
and its extraction and timing views changed slightly, since the straps'
new ends lie over 70 port nets at the west and east edges (at most
0.017 fF each). Every sign-off figure stayed as in release 1.1.

Release 1.2 is commit db3860b. It changes the top's layout, not the RTL,
the ports, the pins, the outlines or the branch. Beside both ends of the
inner memory of each of the top's memory stacks, a zone of the strip is
left free of cells, and the top's global routes go by congestion alone,
with the repairs on the global routes mending timing (run top_39_corners).
The top's global route now leaves 3 tracks over the adjusted capacity, where
it left 22. The top is placed and routed anew, so its netlist, parasitics,
GDS and timing views changed, and the core clock's insertion at the slow
corner changed from 2.41 ns to 2.78 ns to 2.66 ns to 3.17 ns: a chip that
balanced its tree against release 1.1 must take the table of section 10.2.
The branch and its views are those of release 1.1.

Release 1.3 is commit 1c09588. It changes the RTL, the branch's ports, both
outlines and both layouts. Each level gains a memory test controller and a
compare unit at each memory (section 9), the branch gains the ports
``mbist_start``, ``mbist_check``, ``mbist_busy`` and ``mbist_fail[2:0]`` on
its inner edge, the register map gains ``MBIST_CTRL``, ``MBIST_FAIL`` and
``STATUS[3]``, and ``ID`` reads ``0x0FDE0130`` with its metal revision in
bits 3:0 (FDE equalizer: interface, section 5). Each level carries spare
cells, and both outlines count them: the branch grows to 1,244.64 um by
831.60 um and the top to 4,039.68 um by 1,716.12 um (section 2.1). The memory test's clock gate
stands in the tree of the ungated registers and memories, and the tree's
new sinks are the memories' BIST clock pins. Both levels are placed and
routed anew, so every view changed, the core clock's insertion at the slow
corner changed from 2.66 ns to 3.17 ns to 2.92 ns to 3.54 ns (section 10.2), and the
hand-off SDCs take new reference pins (section 4.3).

Release 1.3.1 is commit c370527. It changes the core clock tree of both
layouts, not the RTL, the ports, the pins or the outlines. The memories'
clock pins, the memory test's gate with its compare registers, and the
memories' BIST clock pins have parts of the tree of their own, and the
memories are clocked 0.25 ns ahead of the top's registers and 0.1 ns ahead
of the branch's (specification, section 11.1). The branch is built anew from
its clock tree on and the top from its global placement on, whose timing
reads the branch's new views, so every view changed, the core
clock's insertion at the slow corner changed from 2.92 ns to 3.54 ns to
2.62 ns to 3.10 ns (section 10.2), and the hand-off SDCs take new
reference pins (section 4.3). The top's setup at the slow corner, which
missed by 0.244 ns in release 1.3, passes, and the core skew falls from
0.62 ns to 0.47 ns.

Release 1.3.2 is commit e462ee9. It changes the top's layout, not the RTL,
the ports, the pins, the outlines or the branch, whose layout and views are
those of release 1.3.1. The top's seven ``clk_radio`` registers stand
together, within 7.3 ps of each other, so that one hand-off reference pin
serves every corner (section 4.3). The memories' BIST clock pins hang on a
twin of the memories' clock tree, and the repair on the routed design times
the memory test's compares against the BIST clock and aims at 0.10 ns of
setup (specification, sections 11.1 and 12.3). The top is placed on another
draw of the placer (``runs/top_43_radio_bist.rst``) and routed anew, so its
netlist, parasitics, GDS and timing views changed, the core clock's
insertion at the slow corner changed from 2.62 ns to 3.10 ns to the range
of 2.43 ns to 2.90 ns, and the top's hand-off SDCs take new reference
pins.

Release 1.3.3 is commit 443f47f. It repairs two defects of the RTL, not the
ports, the register map, the outlines or the pins. A radio reset at a
block's start no longer clears the early words of the block's older half,
and an ``ARM`` write of S = n that meets block n's pass-over either arms
block n or sets the arm-late flag (FDE equalizer: interface, section 6.2).
Software needs no change. Both levels are synthesized, placed and routed
anew on the outlines of release 1.3, which the floorplan now holds, and
every pin is where release 1.3.2 put it (``runs/top_44_repair.rst``). Every
view changed, the core clock's insertion at the slow corner changed to the
range of 2.16 ns to 2.64 ns, and the hand-off SDCs of both levels took
new reference pins.

Release 1.3.4 is commit c4ffa1a. It has the RTL, ports, register map,
outlines and pins of release 1.3.3, and software needs no change. Its
layouts are those of release 1.3.2, rebuilt from the netlists of release
1.3.2's RTL, with the two repairs carried into the routed databases by the
patch stage (FDE equalizer on IHP SG13G2: specification, section 13.3,
``runs/top_45_patch.rst``). The branch's patch is a change of metal alone,
and the top's adds 193 cells beside the sequencer and removes 90, with
every other cell in its place. The clock trees, and with them the core
clock's insertion (section 10.2) and the power, are those of release
1.3.2. Against release 1.3.3 every view changed, and the hand-off SDCs take
the reference pins of section 4.3.

11. Open items
==============

The items below remain open in release 1.3.4. Each stands with its figure
and reason, and the block is handed over with them. Release 1.3.4 meets
the full-load power target of release 1.3, which release 1.3.3 missed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Figure
     - Reason
   * - Global routing overflow of the top
     - 232 tracks on 231 gcell edges at the end of the stage, and 30 at its
       first route, against the target of at most 9, as in release 1.3.2,
       whose layout release 1.3.4 keeps
     - Every such edge has free tracks, and detailed routing ends with no
       violation. The edges lie where the memories' pin channels meet the
       TopMetal1 columns over the inner memories, the only upright layer
       over a memory, beside the memories' address, clock and control
       pins. Four ways of holding the test logic in the pin channels were
       tried and dropped (top_41_memory_test). New runs of the flow on
       release 1.3.3's netlists left 134 to 664 tracks over seven placement
       draws (top_44_repair).
   * - Layout on five placement draws
     - the base flow closes at its final stage on five of seven draws of
       release 1.3.2's netlist, and on four of the first five
     - Draws 2 and 6 miss (top_43_radio_bist). Release 1.3.4 takes draw 7,
       release 1.3.2's.
   * - Idle power above the target of release 1.3 and the aim of release 1.1
     - 8.062 mW idle, 11.4% over release 1.2 and 12.1% of full load
       (release_1_3_4), against 2% over release 1.2 and the aim of 8.0%;
       release 1.3.2 drew 8.058 mW
     - The trees of the registers that no gate stops draw 1.75 mW at the
       top and 1.26 mW over the branches, and the flops that no gate stops,
       most of them the memory test controllers' registers, draw 0.35 mW
       more than in release 1.2; gating them needs a change of the RTL.
       The patch stage's 103 more cells add 0.004 mW. Three attempts at the
       idle tree are recorded, top_25_behind to top_27_leaves, and new runs
       of the flow on release 1.3.3's netlists drew 8.8 mW and more
       (top_44_repair).
   * - Clock-path transition against its aim
     - 0.236 ns at its worst, 14 ps under the limit of 0.25 ns, against the
       aim of 25 ps of margin (``check-clock-slew`` in release_1_3_4)
     - The input of the first tree cell behind the memory test's gate,
       which the kit's one clock gate of size 1 drives together with the
       chain ahead of the BIST clock pins' tree, as in release 1.3.2.
   * - Metal revision
     - ``ID`` reads ``0x0FDE0130`` in releases 1.3 to 1.3.4
     - Software cannot tell these releases apart by ``ID``. The patch of
       release 1.3.4 left the revision ties as they were (section 9.5).
   * - Surviving mutants
     - 14, 8 at the branch and 6 at the top (release_1_3_4)
     - None changes an output that the interface lets a run observe. The
       reason for each is given in FDE equalizer: top-level testbench,
       section 5.
   * - Memory test coverage
     - the compare check inverts every bit of a word at once
     - The compare check proves each memory's fail path but not each bit's
       compare, and the test finds no retention fault, no read fault that
       keeps the read word right, and no fault of the write mask (section
       9.3).
