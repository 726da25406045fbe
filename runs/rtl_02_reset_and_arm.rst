.. ===========================================================================
.. rtl_02_reset_and_arm.rst  RTL repairs of a radio reset at a block start and an arm at a pass-over
.. ===========================================================================

==================================================================
RTL change rtl_02_reset_and_arm: radio reset and arm repairs
==================================================================

1. Reason
=========

The RTL of both levels was frozen at commit 046a693 for release 1.3. Two
defects of that RTL gave wrong output data for legal input, on both kits and
with one or two solver lanes. The RTL leaves its freeze for their repair
alone, and adds no feature.

* A radio reset asserted from about 4 core cycles before a block's start
  cycle to about 10 after it cleared older-half words 0 to 3 of the block
  that was starting. The block ran and delivered 256 bins, but of an FFT
  whose early words were zero, and the estimates and covariance updated
  from it carried the error into later blocks. FDE equalizer: interface,
  section 6.2, and the specification, section 7.2, ask for the block to run
  whole with every bin equal to the reference model.
* An ``ARM`` write of S = n whose request reached the sequencer in the
  cycle in which it passed block n over, or in the cycle before, armed the
  pilot with S = n while block n was passed over. Block n + 1 then took the
  words that the source sent for block n, every later block took those of
  the block before, and no flag was set. The specification, section 7.3,
  allows the arm first, so that block n starts with its own words, or the
  pass-over first, so that the arm-late flag sets and nothing is armed, but
  not this outcome. This was the remaining case of review finding R13.

2. Causes and change
====================

``fde_osb`` cleared its early-word registers with the block-tracking reset,
which ``fde_branch`` builds from the core and radio resets together so that
the tracking restarts after either. The early words belong to the block that
the top may be starting, and FFT stage 1 reads them in advance cycles 2 to
8. They now clear on the branch's core reset alone. Block 0 after a radio
reset still takes zeros for its older half through ``blk_zero_old``.

``fde_seq`` had two causes, and the failure stayed while either was left.

* The arm-late test compared S with the block index of the arm's own cycle.
  A pass-over, skip or start in that cycle advances the index at its end,
  so the arm was accepted against an index that was already gone. The test
  now takes the index after the cycle's action.
* The eligibility register is set from the armed state, so in the cycle
  after an arm it still held the unarmed state, and the sequencer could
  pass block n over while already armed with S = n. The sequencer now takes
  no action in the cycle after an arm request, as it already took none in
  the cycle after an action.

The same causes were looked for elsewhere. The other state that the
block-tracking reset clears is the count crossing and the early-word copy,
which belong to the tracking itself and restart with it. The sequencer's
other requests are the enable, the stop and radio disarms and the clears
of the flags and the skip count. Each is tested against registered state
whose change by an action of the same or the previous cycle gives an
outcome that fits one order of the two, as FDE equalizer: interface,
section 6.2, lists them, and the unit bench cases of that table pass
unchanged.

3. Tests
========

Each repair has a unit bench case that fails on the RTL before it and
passes after it (FDE equalizer: unit testbenches, sections 4.3 to 4.5).

* Case arm_meets_pass_over of the ``seq`` bench places the arm's pulse in
  each cycle from three before to one after block 0's pass-over, with the
  pilot not armed and armed with S = 2. On the old RTL the pulses one cycle
  before and in the pass-over cycle armed S = 0, and block 1 started with
  word 0. With either half of the ``fde_seq`` change undone, one of the two
  pulses still failed, and ``test-unit-cases-fault`` now runs both halves
  as faulty copies.
* Run ``branch_radio_start`` of the ``branch`` bench asks for radio resets
  that fall 2 and 4 core cycles after the start cycles of blocks 1 and 3.
  On the old ``fde_osb`` blocks 1 to 5 failed against the model, the first
  error being block 1's first product, ``46a4d198`` against ``4e08e08c``.
  ``test-unit-branch-fault`` runs the same vectors on a copy that clears
  the early words on the block-tracking reset and passes only when the bench
  fails.

The twelve runs of the top-level testbench, every other unit bench and the
faulty-copy tests pass unchanged on the repaired RTL.

4. Figures
==========

The table gives the synthesized netlists before and after the change
(``make synth`` of commits cd5396f and 5668ee3 on this machine).

============================ ================== ==================
Figure                       Commit cd5396f     Commit 5668ee3
============================ ================== ==================
Branch cells                 15,811             15,944
Branch registers             1,363              1,363
Top cells                    48,619             48,547
Top registers                5,395              5,395
============================ ================== ==================

The register counts are unchanged, and the cell counts move by 0.8% in the
branch and 0.1% at the top, spread over the kinds of logic cell. The branch
stays under its planned 16,000 cells.

The RTL of both levels is frozen again at commit 5668ee3. Release 1.3.3 is
the layout of that RTL at both levels (``runs/release_1_3_3.rst``).
