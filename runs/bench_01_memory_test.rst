.. ===========================================================================
.. bench_01_memory_test.rst  Top testbench for the memory test
.. ===========================================================================

=====================================================
Run bench_01_memory_test: top testbench, memory test
=====================================================

1. Bench
========

Release 1.3 adds the memory self-test, the registers ``MBIST_CTRL`` and
``MBIST_FAIL``, the refused-start flag ``STATUS[3]`` and the ID 0x0FDE0130.
The top testbench follows it with new register fields, commands for accesses
in exact core cycles and run 12 (``+test=mbist``), which drives the test of
all 18 memories through the register port only. Runs 1 to 11 keep their
stimulus and expected outputs. Only their command files change, where a read
now covers ``STATUS[3]``, the new ID or the address 0x0B.

Run 12 gained two phases on the RTL of commit 1e61fdd. A start while the
pilot is armed, with the enable clear, no block running and the zeroing pass
done, must be refused (FDE equalizer on IHP SG13G2: specification, section
12.4). ``STATUS[3]`` sets and no other register changes. A radio reset 9,000
cycles into a test of fault-free memories leaves the test running to done in
its own cycles, with a clean result and no radio flag (FDE equalizer:
interface, section 8.3). Every new check failed once, with one error, on a
command file with one wrong expectation, and a copy of the RTL whose start
ignores the armed pilot failed run 12 from the refused start on:

.. code-block:: text

   ERROR [106429] mbist: register 0x06 read 0x00000508, expected 0x00000500 under mask 0x0000070f
   ERROR [125480] mbist: register 0x0b read 0x00000001 17995 cycles after the mark, expected 0x00000002 under mask 0x00000007
   ERROR [125530] mbist: MBIST_FAIL[0] (branch 0 overlap-save buffer) read 0, expected 1
   ERROR [106429] mbist: register 0x06 read 0x00000100, expected 0x00000508 under mask 0x0000070f

During a test the early-word copies wait, so ``BLOCK_COUNT`` stays at its
value at the start until the radio reset restarts it at 0 (specification,
sections 7.6 and 12.3). A first version of the phase expected the count to
follow the radio side through the test, and failed on it with 23 read where
25 was expected.

2. Changes against release 1.2
==============================

The tables give every changed line of ``tests/tb``, ``tests/cases``,
``tests/gen_cases.py``, ``tests/README.rst`` and ``model`` against release 1.2
(commit db3860b), with its reason. Line numbers are those of the new file,
with the old line in brackets where a line was replaced.

The generator ``tests/gen_cases.py`` changed as follows.

================================ ================================================ =====================================================
Lines                            Change                                           Reason
================================ ================================================ =====================================================
37 to 38                         ``MBIST_CTRL`` 0x0B, ``MBIST_FAIL`` 0x0C         new registers
40 (38)                          ``ID_VALUE`` 0x0FDE0100 to 0x0FDE0130            new ID, read by runs 5 and 10
48                               ``STATUS_REFUSED``                               new sticky flag ``STATUS[3]``
55 to 60                         start and check bits, running, done and check    new register fields
62 to 63 (53)                    ``KNOWN_RESET`` gains both registers at 0        read-back of a write, no old run writes them
67 to 68 (57 to 58)              ``FIELDS``: ``STATUS`` 0x70F, the new registers  the register map defines ``STATUS[3]`` and both
                                                                                  registers. Only run 10's ``STATUS`` read at chip 8
                                                                                  takes the default mask
81 (71)                          commands ``REG_MARK`` and ``REG_RD_AT``          accesses in exact core cycles, run 12
210                              ``mark_chip``                                    run 12 timeline
273 to 289                       ``marked_write``, ``reg_rd_at``                  run 12
354 to 357                       ``memory_test``                                  the model after a test: memories zeroed, older half
                                                                                  zero, registers kept
452, 481, 520, 583, 586, 890,    ``STATUS`` mask 0x707 to 0x70F                   ``STATUS[3]`` must read 0 in runs 1 to 4, 10 and 11,
908, 946, 993, 996 (420, 449,                                                     which write no start. Expected values unchanged
488, 551, 554, 858, 876, 914,
961, 964)
865 to 866 (833 to 834)          run 10 writes and reads 0x0D, not 0x0B           0x0B is now ``MBIST_CTRL``, and the old write of
                                                                                  0xFFFFFFFF would start a test. 0x0D is unused
1026 to 1223                     ``arm_after``, run 12 phases 1 to 8              run 12
1219 to 1220                     enable cleared while the last block of phase 8   ends the block's run before phases 9 to 11
                                 runs
1225 to 1252                     phase 9, start while the pilot is armed          refused start, specification, section 12.4
1254 to 1293                     phases 10 and 11, radio reset during a test and  interface, section 8.3
                                 a block after it
1308                             ``RUNS`` gains run 12                            run 12
================================ ================================================ =====================================================

The testbench ``tests/tb/fde_top_tb.sv`` changed as follows.

================================ ================================================ =====================================================
Lines                            Change                                           Reason
================================ ================================================ =====================================================
41 to 42                         ``OP_REG_MARK``, ``OP_REG_RD_AT``                new commands, run 12
240 to 242                       ``mark_cycle``, ``reg_stretch``                  run 12 state
316 to 325 (313)                 ``clk_reg`` waits ``reg_stretch`` once after a   timed reads of run 12. ``reg_stretch`` stays 0 in runs
                                 falling edge where it is set                     1 to 11, so their ``clk_reg`` is unchanged
633 to 634 (621 to 623)          register reads report through ``check_read``     other registers keep their message
637 to 665                       ``memory_name``, ``check_read``                  ``MBIST_FAIL`` judged bit by bit, with the memory's name
798 to 800 (756 to 757)          ``plan_core_release`` takes the first release    planned ``STATUS`` read after a core reset during a test
                                 edge
805 (762), 816 (773)             loop and fallback from that edge                 the power-on call passes 4, as before
863 to 1002                      ``core_edge_at``, ``take_for``, ``stretch_for``, accesses in planned core cycles, run 12
                                 ``timed_access``, ``marked_write``,
                                 ``timed_read``
1079 (896)                       power-on call with 4                             same behaviour
1157 to 1165 (974)               core reset with ``arg_c[16]`` planned for a      run 12. Old cases have ``arg_c[16]`` = 0 and keep
                                 ``STATUS`` read at the zeroing edge              their release time
1168 (978)                       in-flight ID 0x0FDE0130                          new ID, run 3
1291 to 1298                     interpreter cases of the new commands            run 12
================================ ================================================ =====================================================

The case files, the model and the testbench's README changed as follows.

=============================================== ================================================ ==========================================
File                                            Change                                           Reason
=============================================== ================================================ ==========================================
``workload``, ``idle``, ``core_reset.cmd.hex``  one ``STATUS`` mask each                         ``STATUS[3]`` defined
``radio_reset.cmd.hex``                         eight ``STATUS`` masks                           same
``arming.cmd.hex``                              three ``STATUS`` masks                           same
``reg_reset.cmd.hex``                           four ID reads                                    new ID
``startup.cmd.hex``                             three ID lines, three ``STATUS`` masks, two      new ID, ``STATUS[3]``, 0x0B is
                                                accesses to 0x0D                                 ``MBIST_CTRL``
``mbist.*.hex``                                 new, 202 commands, 4,096 samples, 4,608          run 12, generated
                                                pilot words and 2,048 expected outputs
``model/fde_model.py`` 36 to 53                 ``MBIST_*`` constants, fail-bit names            run 12, cycles of interface, section 8.1
``model/fde_model.py`` 388 to 394               ``FdeModel.memory_test``                         state after a test
``tests/README.rst`` 39 to 41, 46 to 75         run times of this record                         twelve runs on the release 1.3 RTL
``tests/README.rst`` 79 to 85                   run 12 in the run table                          run 12
``tests/README.rst`` 170 to 171 (163 to 164)    "the runs" for "the eleven runs"                 twelve runs
``tests/README.rst`` 290 to 371                 mutant counts and survivors of release 1.3       section 4 of this record
``tests/README.rst`` 372 to 442                 section 6, memory test run                       method, bounds, bad inputs, limits
=============================================== ================================================ ==========================================

No sample, pilot or expected-output file of runs 1 to 11 changed, and no
header line of their command files. The generator writes every case file of
runs 1 to 11 byte for byte as committed.

3. Runs
=======

``signoff run signoff/fde_top.toml --only design,bench,coverage -j 6``
passed on the RTL of commit 1e61fdd with the bench above:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 62 s

The runs together took 16.4 s of wall time, six at a time, and 16.0 s of
simulation time by sign-off's count, against the 40 s that sign-off allows.
Coverage reached 99.8% of lines (2,137 of 2,141) and 98.6% of branches (947
of 960). The table gives each run's wall time.

=== ======================== ========
No  Run                      Time (s)
=== ======================== ========
1   workload                 1.55
2   idle                     1.11
3   core_reset               1.33
4   radio_reset              1.34
5   reg_reset                0.62
6   all_resets, seed 6       0.77
7   gaps, seed 7             0.75
8   long_stalls              0.88
9   skew                     1.48
10  startup                  1.25
11  arming                   1.63
12  mbist                    3.72
=== ======================== ========

Run 12 took 2.59 s before the two new phases.

4. Mutants
==========

``signoff run signoff/fde_top.toml --only mutants -j 6`` and the same command
for ``fde_branch`` took 522 s and 419 s. The table compares their counts with
the earlier draw, on the memory test before its compare units took their own
background registers (commit 1e61fdd).

============== ======= ========= ========= =========
Level          Draw    Earlier   Now       Required
============== ======= ========= ========= =========
``fde_top``    all     27 of 30  28 of 30  26
``fde_top``    control 17 of 20  17 of 20  14
``fde_branch`` all     26 of 30  25 of 30  26
``fde_branch`` control 16 of 20  15 of 20  14
============== ======= ========= ========= =========

The branch fails its whole draw by one mutant:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 419 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The table gives the survivors. Those of the memory test change the test's
words, address order or background order alike for the write and the
expected data, or add test clock edges or reads that no compare uses. None
can be reached at the ports, since they cannot make a memory faulty. The
reason for each is given in FDE equalizer: top-level testbench, section 5.

=========== ======================================================== ================ ===============================
Mutant      Change                                                   Part             Outcome
=========== ======================================================== ================ ===============================
top 21      test enable of ``u_branch3.u_mbist``'s clock gate        memory test      power only
            inverted
top 27      ``u_outq.stored_q`` not reset                            output queue     not visible at minimum reset
top 93      residual register of ``u_branch1`` loaded in held cycles MAC pass         not visible for branch 1
top 104     ``valid_q[3]`` stuck at 1 in ``u_branch3.u_fft``'s       FFT              extra loads only
            first-word select
top 108     enable of the weight memories always on                  weight memories  extra reads only
branch 1    ``u_bctl.sat_pulse`` not reset                           branch control   not visible
branch 4    bit 1 of the FFT work memory's compare background        memory test      write and expected alike
            stuck at 0
branch 6    test enable of the ``u_bctl`` clock gate held at 1       branch control   power only
branch 8    test read of the FFT work memory's port B held at 1      memory test      reads that no compare uses
branch 23   element M3 runs up                                       memory test      order, fault-free memories
branch 91   ``est_req_q`` cleared in held cycles                     branch control   not visible at the top
branch 92   clock gate of ``u_fft`` held open                        FFT              power only
branch 98   work memory read enable active in held cycles            FFT              not visible at the top
branch 99   twiddle register of ``u_fft`` loaded in held cycles      FFT              not visible at the top
branch 111  bit 2 of the next background index inverted              memory test      D3 left out, D0 twice
=========== ======================================================== ================ ===============================

After these runs the branch's three compare units came to share one
register of the background and value (commit 046a693), since the branch's
outline had no room for a copy each. The whole sign-off runs of release 1.3
(run release_1_3) then caught 26 of 30 and 16 of 20 mutants at the branch,
which meets its bars with none to spare, and 27 of 30 and 17 of 20 at the
top. Branch 4 and 111 are not drawn there, and the top gains survivor 20,
the shared register's bit 0. FDE equalizer: top-level testbench, section 5,
gives the survivors of that draw.

5. What failed or went unchecked
================================

The branch's whole draw on commit 1e61fdd stayed one mutant below its bar,
and on the release's RTL it meets the bar with none to spare. Of the
survivors, those of the memory test have no effect at the ports, and
branch 1 none within the minimum reset length. The mutant runs were not
repeated with ``--release``, which only leaves out extra benches, and
neither configuration has one.

The radio reset falls at one point of the test, in its fourth background
(D3).
Resets while the test window opens or closes, and a radio reset on a test
with the compare check, are not run. The gate-level runs of the bench were
not repeated for this record.
