.. ===========================================================================
.. design_review.rst  Review findings and how each is covered
.. ===========================================================================

=====================================
FDE equalizer: design review findings
=====================================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan added the cases R13 to R17. The table gives each finding
with its failing case, its severity, the fix or the reason for none, the test
or run that covers it, and its state. Run names are the testbench's
``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - A 6 dB rise on one antenna raises its block exponent by one and halves
       X, while H keeps the old scale, so the user is nulled and the output
       steps by 6 dB.
     - serious
     - The FFT shifts its output from the block exponent to the programmed
       output exponent, with rounding, saturation and a saturation count
       (specification 6.3).
     - run ``workload`` (12 dB step on antenna 0, interferer switching on,
       SAT_COUNT and BLOCK_EXP checked against the model)
     - closed
   * - R2
     - Stage 8 writes the bin memory every cycle of its window, and solver
       bins 27 to 30 need estimates inside it.
     - serious
     - Estimate reads that fall in the window move to a burst before it,
       held in a prefetch buffer (specification 5.4).
     - assertion in ``fde_bctl`` (no estimate read in a stage 8 cycle),
       active in every run; run ``workload``
     - closed
   * - R3
     - A held cycle stretched the product-to-output latency to 13 cycles.
     - serious
     - The product path runs on its own valid bits; the output queue's room
       check counts bins in flight (specification 5.2).
     - run ``gaps``; latency assertion in the unit bench of the combiner and
       output queue (3 cycles with ``out_ready`` held, 33,202 bins)
     - closed
   * - R4
     - Block 0 and the first MAC pass read memories that nothing wrote.
     - serious
     - Zeroing pass after core reset, zeros for the older half of the first
       block, non-zero reset values of loading and pivot floor
       (specification 7.1, 7.4).
     - run ``startup``; gate-level runs of the synthesized and routed
       netlists of both levels from three random starts and an all-ones
       start, every run passing
     - closed
   * - R5
     - Antenna 3 trailing by one chip made the block start after the others
       overwrote older-half word 0.
     - serious
     - Early-word registers and a 128-cycle start tolerance; skew beyond it
       is flagged and the block skipped (specification 7.2).
     - run ``skew`` (0 to 3 chips exact, 4 chips skipped and flagged)
     - closed
   * - R6
     - A 1,000-cycle output stall made seven blocks overrun.
     - serious
     - The sequencer skips a late block, counts it and discards its pilot
       words (specification 7.2).
     - run ``long_stalls`` (1,000 and 10,000-cycle stalls)
     - closed
   * - R7
     - A radio reset dropped the Gray count with two bits changing at once.
     - serious
     - A synchronized radio-in-reset level holds the sequencer, which
       reloads its block index after release (specification 7.1).
     - run ``radio_reset``
     - closed
   * - R8
     - A core reset at bin 100 shifted the pilot stream for good.
     - serious
     - ``pil_ready`` stays low after a core reset until the pilot is armed
       again (specification 7.3).
     - run ``core_reset`` (bins 0, 100, 255), run ``startup`` (pilot stop,
       idle entry and exit)
     - closed
   * - R9
     - The solver's fill and drain ended the block past 4,480 cycles.
     - serious
     - One bin every 68 cycles a lane, weights written by cycle 4,464, block
       done at 4,472 (specification 5.3).
     - assertion in ``fde_seq``, active in every run; FIGURE block_cycles
     - closed
   * - R10
     - Hold into the memories needs about 1 ns at the slow corner.
     - minor
     - Hold buffers counted in the cell and area estimates.
     - routed hold at both corners: +0.101 ns (branch) and +0.074 ns (top)
       at the fast corner at sign-off
     - closed
   * - R11
     - Rotated memories could not be strapped by horizontal Metal5.
     - serious
     - Every memory R0 or MX, top strip in the middle of the die.
     - floorplan check of macro orientation; sign-off macro and grid checks,
       passed at both routed levels
     - closed
   * - R12
     - Port budgets counted from the clock port would leave 3.3 ns of
       insertion.
     - none
     - Budgets count from the mean clock arrival at the registers; port
       registers stay within 300 ps (500 ps with memories) of that mean.
     - sign-off clock and slack checks on the routed top, passed (port
       registers within 0.13 ns of the mean arrival)
     - closed
   * - R13
     - An arm write that crosses from ``clk_reg`` near a block boundary made
       the first pilot block ambiguous.
     - serious
     - The arm write carries the start block S; no block before S starts,
       and an arm behind the next block sets the arm-late flag
       (specification 7.1, 7.3).
     - run ``arming``
     - closed
   * - R14
     - A radio reset alone left the pilot armed but 50 chips off.
     - serious
     - After a radio reset the running block takes its pilot words, then
       the pilot is disarmed, its queue flushed and a flag set
       (specification 7.3).
     - run ``radio_reset``
     - closed
   * - R15
     - The block after a skipped block took zeros for an older half that was
       still stored.
     - serious
     - Zeros only for the first block after a core reset and block 0 after a
       radio reset (specification 7.1).
     - run ``long_stalls``
     - closed
   * - R16
     - 16-bit covariance averaging with rounding never learned terms below
       2^nu LSB.
     - serious
     - A seeded LFSR adds a uniform value below one LSB of the shift before
       truncation, so the mean update is exact (specification 6.5).
     - run ``workload`` (bit-exact against the model's LFSR)
     - closed
   * - R17
     - Separate radio reset synchronizers could start the antennas on
       different chips.
     - serious
     - One capture enable from a top register on ``clk_radio``, raised after
       every branch has left reset (specification 5.1).
     - run ``radio_reset``
     - closed
