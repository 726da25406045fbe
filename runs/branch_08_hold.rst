.. ===========================================================================
.. branch_08_hold.rst  Hold margin into the branch memories
.. ===========================================================================

==============================================
Run branch_08_hold: hold margin at the memories
==============================================

1. Result before
================

branch_07_ports met hold at sign-off, but with 49 ps at the fast corner, and
the worst endpoints were all memory pins:

.. code-block:: text

   u_fft.u_work.u_macro    0.0485
   u_fft.u_work.u_macro    0.0660
   u_fft.u_work.u_macro    0.0665
   u_osb_mem.u_macro       0.0811

2. Cause
========

The flow repairs hold to a margin of 0.1 ns on estimated wires, and its own
extracted timing gave +0.064 ns at the fast corner. Sign-off times the fast
corner with minimum RC, which shortens the data paths into the memories
further, while their hold requirement stays.

3. Fix
======

The clock tree and global route stages repair hold to a margin of 0.15 ns.
That added 37 hold buffers, and setup slack did not fall.

4. Figures
==========

The table gives both runs at the final stage and at sign-off.

============================== ================ ================
Figure                         branch_07_ports  branch_08_hold
============================== ================ ================
Hold buffers, cts and grt      300              337
Cells at final                 17,716           17,748
Cell area at final (um2)       234,624          235,150
Setup, slow, final (ns)        +0.649           +0.672
Hold, fast, final (ns)         +0.064           +0.118
Sign-off setup, slow (ns)      +0.628           +0.629
Sign-off hold, fast (ns)       +0.049           +0.107
Sign-off hold, shift, fast     +0.085           +0.131
clk_core mean arrival (ns)     1.85             1.84
Clock skew (ns)                0.083            0.080
Power (mW)                     9.91             9.91
============================== ================ ================

The whole sign-off run on branch_08_hold gave the same verdicts as on
branch_07_ports: 27 checks passed, DRC with no marker and LVS among them,
and gatesim failed on the top's zeroing assertion with the synthesized
netlist as with the final one. The stricter copy of the kit's antenna deck
found no marker in the GDS of branch_07_ports, and was not run again on
this one. The static drop at sign-off is 0.03%, fed
over the TopMetal1 pins.

5. Sign-off of branch_09_gates
==============================

The same flow then ran on a new synthesis of the branch, in which the early
word registers of the overlap-save buffer have a clock gate of their own.
The whole sign-off run gave SIGNOFF PASS with 28 checks passed, gatesim
among them, and wrote the figures to ``signoff.csv``. The table gives its
main figures.

============================== ==============
Figure                         Value
============================== ==============
Cells at final                 17,636
Setup, slow, final (ns)        +0.585
Hold, fast, final (ns)         +0.114
Sign-off setup, slow (ns)      +0.521
Sign-off hold, fast (ns)       +0.102
Sign-off hold, shift, fast     +0.130
clk_core latency (ns)          1.18
Clock skew (ns)                0.129
Port skew (ns)                 0.069
Power (mW)                     8.30
Static drop                    0.02%
DRC markers, LVS               0, passed
============================== ==============
