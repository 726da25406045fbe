.. ===========================================================================
.. rtl_01_memory_test.rst  RTL change for the memory test and revision field
.. ===========================================================================

=================================================
RTL change rtl_01_memory_test: memory self-test
=================================================

1. Reason
=========

The RTL of both levels was frozen at commit 308eeb2 for releases 1.0 to
1.2. Those releases could not test their 18 SRAMs. Every BIST input of every
macro was tied off, and no controller or pin reached them, as FDE equalizer:
integration notes, section 9 of release 1.2 recorded. A chip that carries
the block for a long product life needs a memory test, and a metal-only
change needs a revision field that metal can set. The RTL leaves its freeze
for these two changes alone.

2. Change
=========

Each level has one March C- controller, ``fde_mbist``, and a compare unit,
``fde_mbist_port``, beside each memory. The top's controller is started
through the register port and starts the four branches' controllers. The
wrappers pass the test to the macros' BIST ports on IHP and to a select in
front of the macros on sky130. ``ID`` reads 0x0FDE0130, and its bits 3:0
come from a tie-high and tie-low pair each, behind ``rev_tie``. The
specification, section 12, and FDE equalizer: interface, sections 5 and 8,
give the function, and FDE equalizer: design review findings, rows R33 to
R46, the review of the change and how each finding is covered.

Three changes followed the first synthesis and layout of the change.

* The branch's outline came out at 1,253.76 x 835.38 um, 1,047,391 um2, over
  the ceiling of 1,040,000 um2. The compare units lost their own copies of
  the controller's operation registers, and the branch's controller builds
  no result registers that it does not use, which saved about 6,600 um2 of
  the branch's cells at synthesis.
* Without those copies, synthesis merged the test word expansion of the six
  top memories into one 64-bit bus for the write data and one for the
  expected data, each reaching all six memories, and the top's first global
  route ended 825 tracks over the adjusted capacity. Each of the top's
  compare units now registers the background and value itself, so that every
  memory expands its own words. The branch's three share one copy, which its
  outline has room for.
* The top's compares reduce groups of four bits, not eight, before their
  register, since their read data arrive late over the strip's wires.

3. Figures
==========

The table gives the synthesized netlists of release 1.2 and of the frozen
RTL (``make synth``).

============================ ================== ==================
Figure                       Release 1.2        Commit 046a693
============================ ================== ==================
Branch cells                 15,173             15,808
Branch cell area             191,365 um2        201,573 um2
Top cells                    46,400             48,609
Top cell area                637,023 um2        669,519 um2
============================ ================== ==================

The RTL of both levels is frozen again at commit 046a693. The testbench's
twelfth run, ``mbist``, and the unit testbench ``mbist`` cover the change
(``runs/bench_01_memory_test.rst`` and the unit testbenches' README,
section 5).
