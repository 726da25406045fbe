.. ===========================================================================
.. design_review.rst  Review findings and how each is covered
.. ===========================================================================

=====================================
FDE equalizer: design review findings
=====================================

1. Findings
===========

The architecture was reviewed against the requirements before design work
began, with concrete cases worked through it, and a second reading added the
cases R13 to R17. The change of release 1.3, the memory test, the spare cells
and the revision field, was reviewed in the same way, against the requirements
and the changed sections of the plan, which added R33 to R46. The table gives each finding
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
       and an arm behind the next block sets the arm-late flag. The arm is
       tested against n after the sequencer's action of its cycle, and no
       action follows an arm request directly (specification 7.1, 7.3).
     - run ``arming``; unit testbench ``seq``, case arm_meets_pass_over
     - closed
   * - R14
     - A radio reset alone left the pilot armed but 50 chips off.
     - serious
     - After a radio reset the running block takes its pilot words, then
       the pilot is disarmed, its queue flushed and a flag set
       (specification 7.3). Only a core reset clears the early words, so a
       block that starts as the radio reset comes runs whole (specification
       5.1).
     - run ``radio_reset``; unit testbench ``branch``, run
       branch_radio_start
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

2. Findings on the signed-off layouts
=====================================

The layouts, constraints and records that gave SIGNOFF PASS at commit
0c0c108 were read again, which gave the findings R18 to R23. The checks
that they brought found R24 and R25. The table gives them in the form of
section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R18
     - The top's global route left 6 tracks over the adjusted capacity on 6
       gcell edges, which only detailed routing happened to clear.
     - minor
     - Funnels free of cells at both channel mouths and a routability aim of
       80% in the top's global placement cleared the channel mouths. Seven
       further attempts at the memory stacks' corners are recorded. Release
       1.2 keeps zones free of cells beside both ends of each stack's inner
       memory and routes the top's global routes by congestion alone, which
       leaves 1 to 8 tracks on eight placement seeds. Some overflow
       remains, so the finding stays open.
     - runs top_11_mouths to top_20_columns and top_33_draws to
       top_39_corners; top_23_eco ends with 9 tracks on 9 edges, and the
       top of release_1_2 with 3 tracks on 3 edges, all with free tracks,
       and no router violation
     - open
   * - R19
     - The flat timing of the die read one extraction at both corners, so
       its hold margins (+0.005 ns slow, +0.022 ns fast) did not show what
       sign-off's RC corners give.
     - moderate
     - Each level is extracted at each corner with its own RC, maximum at
       slow and minimum at fast, and every flat session reads its corner's
       parasitics.
     - ``check-flat-timing``, ``check-clock-tree``
     - closed
   * - R20
     - No SDC limited the slew on clock paths, so a weak tree would pass
       every check.
     - moderate
     - A limit of 0.25 ns on every clock path of both levels, derived in
       the specification (section 11.1); the tree's leaves aim at a third of
       it.
     - sign-off's electrical check reads the limit; ``check-clock-slew`` reads
       every clock pin of the die at three corners in both modes, and fails
       on a weak tree driver or an SDC without the limit
     - closed
   * - R21
     - Every SDC sources the sign-off command's helper by its absolute path,
       so the hand-off SDCs do not load outside this machine.
     - serious
     - ``make handoff`` writes each mode's SDC with the budgets resolved to
       the routed reference pins and the crossing exceptions inlined.
     - ``check-handoff-sdc`` (port slacks within 5 ps of the SDC with the
       helper, with the installation hidden); ``test-handoff-sdc``. With
       one register a clock the branch's ``clk_radio`` ports differed by
       8.7 ps at the typical corner, since the helper chooses a register a
       corner (signoff_01_clean); with a fixed offset on each reference
       pin every port agrees within 3.33 ps (commit c5cb4f2)
     - closed
   * - R22
     - Twelve mutants survived, each argued unobservable, and one of them
       (``STATUS[10]`` rising a cycle early after a core reset) changed a
       cycle that the specification left open.
     - moderate
     - The specification and the model fix the cycle of the rise (section
       7.4), and every run reads ``STATUS`` at that cycle. The other eleven
       change nothing at the ports, which is all that the bench sees, and
       keep their written arguments.
     - sign-off's mutants: branch control 16 of 20 (15 before), the rest as
       before; ``tests/README.rst``, section 5
     - closed
   * - R23
     - The flow timed and extracted vias at a tenth of the technology LEF's
       resistance, so the startpoint net of the top's worst setup path had
       67 ohm in the flow's extraction against 479 ohm in sign-off's.
     - moderate
     - The flow takes the LEF's via resistance for estimates and extraction
       at both levels.
     - runs branch_11_vias and top_19_vias (flow and sign-off setup within
       1 ps)
     - closed
   * - R24
     - The reset ports' input delays referred to the registers' mean clock
       arrival, so the reset bound counted 2.8 ns of clock latency, and
       the path from ``rst_radio_n`` to the east branches' synchronizers
       missed it by 0.685 ns in flat timing, which sign-off of the top does
       not see.
     - moderate
     - The reset ports' input delays count from the clocks' sources, so the
       bound measures the reset's own delay (specification 2.2).
     - ``check-flat-timing``; run top_21_resets
     - closed
   * - R25
     - The flow timed and repaired the slow corner with nominal RC, while
       sign-off takes 12% more capacitance there, so a new placement missed
       setup by up to 0.168 ns that the flow had not seen.
     - serious
     - The flow's estimates, final reports and timing views take each
       corner's RC, and a repair stage on the routed design aims at margins
       that cover the slow corner's capacitance.
     - runs top_22_corners and top_23_eco; ``check-flat-timing``
     - closed

3. Findings on the clock plan of release 1.1
============================================

The clock plan of specification sections 8 and 11.1, which puts the coarse
gates at the root of the core tree and balances the tree's parts there, was
reviewed against the requirements in the same way before the release was
built. The reviewer had no part in the plan and worked its cases through
with the plan's own figures. The table gives the findings R26 to R32 in the
form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R26
     - With 2.8 ns of insertion, an output budget referred to the port's
       ideal edge leaves 0.08 ns for the combined spectrum's path from the
       output queue to the east edge (7.234 - 0.217 - 3.6 ns against a
       launch at 2.94 ns plus 0.40 ns).
     - serious
     - None to the design, since the case does not arise: every port budget
       counts from the clock's mean arrival at the level's registers
       (integration notes, section 4), so the insertion delay does not enter
       it. Section 11.1 now says so.
     - sign-off's port budgets and ``check-flat-timing`` in run release_1_1
     - closed
   * - R27
     - The table of parts gave the tree builder's own latency of each part,
       not the arrival that the balance compares, so chain lengths and aims
       did not follow from it, and the text added 1.2 ns and 1.2 ns to
       2.8 ns.
     - moderate
     - The balance step logs each part's latency and aim in every round,
       and the table gives the first and last round of the release's layout
       with the branch's view insertion written out.
     - run release_1_1, clock tree stage log; ``check-clock-tree``
     - closed
   * - R28
     - The balance is computed at the slow corner only, and the parts share
       no clock path, so the fast corner's skew and the hold paths between
       parts, also in scan shift, are not shown.
     - moderate
     - None to the method. The fast corner's skew is measured as well
       (0.21 ns against 0.47 ns at the slow corner in top_28_middle), and
       hold between parts is repaired at both corners by the flow and
       checked in both modes.
     - ``check-clock-tree`` at every corner, ``check-flat-timing`` in four
       corners and modes, sign-off's hold
     - closed
   * - R29
     - The idle power table did not add up (0.110 mW missing) and did not
       list the balancing chains, and the text credited the gate move with a
       saving that mostly came from the leaner leaves.
     - moderate
     - The chains carry names that the idle-power check counts under their
       roots, the table comes from the release's check, and the text splits
       the saving between the gates and the leaves.
     - ``check-idle-power`` in run release_1_1
     - closed
   * - R30
     - ``scan_en`` reaches the gates' test enables about 2.7 ns earlier in
       the cycle than the flops' scan enables, and no mode times its change
       between shift and capture.
     - minor
     - None. Shift and capture both run at the 25 MHz test clock, so the
       change has a 40 ns cycle to settle in, and each mode holds
       ``scan_en`` by case analysis as in release 1.0.
     - not timed, argued here
     - accepted
   * - R31
     - The slow corner's clock slew of the top was the only evidence, and
       the gated trunks from the root are longer.
     - minor
     - None to the design. ``check-clock-slew`` reads every clock pin of the
       top and of the four branch instances at three corners in both modes,
       chains and gates included, and section 11.1 says so.
     - ``check-clock-slew`` in run release_1_1
     - closed
   * - R32
     - The gating check's setup slack of about 4 ns left out clock-to-output,
       the gate's setup time, the uncertainty and the derate, which give
       about 3.6 ns.
     - minor
     - Section 11.1 gives the slack that the timer reports on the release's
       layout.
     - run release_1_1
     - closed
   * - R33
     - The macros' BIST select also switches each port's internal clock, and
       the macro must see no access in the cycle before and after it changes.
       The select changed right after a rising edge of ``clk_core``, with
       functional clocks running, and the overlap-save buffer's radio-side
       writes and early-word copies were not held off.
     - serious
     - A test window holds every functional access of the level's memories
       off, radio-side writes through a synchronizer, for 16 core cycles
       around each change of the select, and the select passes a latch that
       is transparent while ``clk_core`` is low (specification 12.3).
     - unit testbench ``mbist`` (a monitor at each macro, seen to fail on a
       copy without the window), run ``mbist``
     - closed
   * - R34
     - A test read is launched by the BIST clock pin, but the macros' views
       time read data only from the functional clock pin, so the compare
       paths' slack is off by the difference of the two pins' arrivals. The
       estimate of the compare path left about -0.3 ns at the slow corner.
     - serious
     - The compare takes one exclusive-OR a bit and an OR of eight, four at
       the top, before a register. The BIST clock pins have a tree of their
       own behind the test's gate, aimed ahead of the compare registers by
       the memories' lead, as the memories' own clock pins are aimed ahead
       of the rest (specification 11.1). At the top that tree is a twin of
       the memories' tree, and the repair on the routed design gives the
       compare registers the BIST clock pins' lateness as setup
       uncertainty (specification 12.3). ``check-flat-timing`` moves each
       compare path's slack by the two pins' arrival difference and fails on
       a negative result.
     - ``check-flat-timing`` with its faulty input (a delayed BIST clock).
       In release_1_3 it found the compares of ``u_cov0`` 0.224 ns short; in
       release_1_3_1 the compares pass with +0.136 ns, and placement seed 5
       of top_42_memory_clock leaves them 0.036 ns short. In release_1_3_2
       the BIST and read clocks meet within 1 ps at ``u_cov3`` and the
       compares pass with +0.138 ns; draw 2 of top_43_radio_bist, whose
       BIST clock net goes round in routing, leaves them 0.133 ns short. In
       release_1_3_3 they pass with +0.146 ns, and with +0.141 ns to
       +0.250 ns on the seven draws of top_44_repair. In release_1_3_4, on
       release 1.3.2's layout, they pass with +0.138 ns.
     - closed
   * - R35
     - The compare loads every read-data bit, which are the binding setup
       paths, with one more gate input, about 15 to 20 ps a path.
     - moderate
     - None beyond one gate input a bit at the macro. The flat timing of the
       release gives the read paths' slack with the load.
     - ``check-flat-timing``: in release_1_3 the read paths of ``u_cov3``
       missed by 0.285 ns, mostly by the memory's late clock; in
       release_1_3_1, with the memories clocked 0.25 ns early, the die's
       worst setup path is the read data of ``u_cov3`` into its compare
       registers at +0.008 ns, and in release_1_3_2, whose repair aims at
       0.10 ns, the same path at +0.138 ns; in release_1_3_3 the read data
       of ``u_cov1`` into its compare registers at +0.117 ns; in
       release_1_3_4, on release 1.3.2's layout, the compares at +0.138 ns
     - closed
   * - R36
     - The added logic, the spares and the hold cells that the BIST inputs
       need grow the branch's outline at 52% starting utilization toward
       its ceiling of 1,040,000 um2.
     - serious
     - The floorplan derives the outline from the synthesized netlist, with
       scan, hold cells, spares and macros counted. The branch's allowance
       for hold cells fell to one a memory input, as release 1.2 needed, and
       the test logic shrank, so the branch came to 1,035,043 um2
       (specification 10.1). Later releases hold that outline while the
       netlist starts within 0.5 points of 52% on it (specification 10.3).
     - ``check-utilization``, sign-off's die area, run release_1_3
     - closed
   * - R37
     - The compare check inverts every bit of the reads that it checks, so a
       single compare input stuck at a match still lets the memory's fail
       bit set, and later faults on that bit are missed.
     - moderate
     - None. A check of each bit lane needs a decoder at every compare unit,
       and the branch's outline has no room for it. The compare check proves
       each memory's fail path, and the limit is written in the integration
       notes, section 9.3.
     - unit testbench ``mbist`` (compare check case)
     - accepted
   * - R38
     - A pilot armed before a test keeps its queued words through the test,
       so every later block takes its pilot words from the wrong bins.
     - moderate
     - A start is accepted only while the pilot is not armed.
     - run ``mbist`` (start while armed)
     - closed
   * - R39
     - A start held in the register port through a register reset is
       performed again after the release, and one held through a core reset
       is performed in the zeroing pass. Neither outcome was written.
     - minor
     - FDE equalizer: interface, section 8.3 gives both. The repeated start
       is refused and sets ``STATUS[3]``.
     - written, not tested: no run holds a start through a reset
     - accepted
   * - R40
     - The new registers met the old map. Unused addresses began at 0x0B,
       so a write there now starts a test, the sticky bits were 2:0, and the
       metal revision was not defined for a changed part.
     - minor
     - Unused addresses are 0x0D to 0xFF, sticky bits 3:0, and ``ID[3:0]``
       reads the metal revision of the part.
     - unit testbench ``regs``, run ``startup``
     - closed
   * - R41
     - The unused tie cell of each revision bit drives nothing, so synthesis
       and the placer's tie repair can delete or clone the pair.
     - moderate
     - Synthesis keeps the tie cells of the RTL, and the layout fixes the
       eight cells before any repair.
     - ``check-spares`` on the routed layouts
     - closed
   * - R42
     - ``BLOCK_COUNT`` after a test was given two ways, kept or reloaded.
     - minor
     - While a test and its zeroing pass run, n is loaded from branch 0's
       ``blk_count`` as in the zeroing pass after a core reset.
     - run ``mbist``
     - closed
   * - R43
     - The end of a test was not ordered against the last compare, so a
       fault at the last address could be lost or done could rise early.
     - minor
     - The gate stays open and running stays high until every fail bit has
       reached the register bank.
     - unit testbench ``mbist`` (faults at address 255 in the last element)
     - closed
   * - R44
     - The spare flip-flops are no part of a chain or the clock tree, so the
       scan, gated-share and clock checks would count them.
     - minor
     - The checks leave out the spare cells, which ``check-spares`` lists.
     - ``check-scan-shift``, ``check-gated-share``, ``check-clock-tree``
     - closed
   * - R45
     - The memory test reaches the macros through their BIST ports, so the
       functional pins in front of the BIST multiplexers are tested by
       neither the march nor scan.
     - minor
     - None in the design. The integration notes, section 9.3, list the gap.
     - not tested, written
     - accepted
   * - R46
     - The integration notes still said that the block has no memory test,
       gave no procedure, and the specification kept the old RTL freeze.
     - minor
     - Integration notes sections 7 to 9 and specification section 1.
     - reading of the documents
     - closed
