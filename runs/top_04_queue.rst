.. ===========================================================================
.. top_04_queue.rst  Output queue and channel congestion of the top
.. ===========================================================================

===========================================
Run top_04_queue: output queue and channels
===========================================

1. Result before
================

top_03_chains placed the resynthesized top (49,366 cells, 5,538 flops, twelve
core chains of at most 456 flops) through detailed placement with setup met.
Its output path was the tightest port path, as in top_02_chains, and the
global route of its placed database overflowed in the west channel.

The output path at global placement ran from the queue's valid register,
about 390 um south of the east channel, through four buffers of which the
last, a ``sg13g2_buf_1``, drove the channel's wire to the pin:

.. code-block:: text

     4    0.031    0.212    0.435    0.435 ^ u_outq.out_valid_q$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.255    0.325    0.370    0.805 ^ rebuffer4372/X (sg13g2_buf_4)
     1    0.132    0.426    0.958    1.763 ^ rebuffer4374/X (sg13g2_buf_2)
     2    0.010    0.065    0.423    2.186 ^ rebuffer4373/X (sg13g2_buf_4)
     1    0.154    0.969    0.748    2.934 ^ rebuffer4375/X (sg13g2_buf_1)
                   1.002    0.145    3.080 ^ out_valid (out)
                                     0.337   slack (MET)

The global route reported 1,422 tracks of overflow, almost all of it
horizontal in the west channel and worst at its mouth:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1422 tracks on 1139 gcell edges, 14 edges short of tracks.
   [INFO GRT-9011] Tightest area (1209.6, 835.2) (1238.4, 864.0) um: 127% of what detailed routing can fill

2. Cause
========

The spectrum pins stand at the east edge of the die, in the 37.8 um channel
between the east branches, 1,226 um from the strip. The output queue is
pulled toward the combiner, which sits near the product pins south of the
middle of the branches, so its registers landed at (2740, 456) um and the
wire to the pins ran about 1,650 um. The long wire then fell to a weak buffer
of the timing-driven placer's rebuffering. The pin placement itself was not
at fault: every spectrum pin lies in the channel as the floorplan requires.

In the west channel, the 102 sample and radio nets need most of its
horizontal tracks (about 120 on Metal3 and Metal5 after the layer
adjustments). The placer also spread cells of the covariance accumulator and
repair buffers into the channel, down to x = 1,117 um, and their nets took
the remaining tracks at the mouth.

3. Fix
======

The top's floorplan puts a soft placement blockage over both channels, so
global placement leaves them to the pins' wires while repair buffers may
still use them. It also places every cell of ``u_outq`` in an inclusive
region of 160 um by 200 um at the mouth of the east channel, against the
strip's east edge. The scan flop stage keeps a swapped flop in its group.

4. Figures
==========

The table compares the two runs, on the same netlist and seed.

===================================== ============== ==============
Figure                                top_03_chains  top_04_queue
===================================== ============== ==============
out_valid slack at gpl (ns)           +0.337         +1.600
out_valid slack at dpl (ns)           +1.397         +1.572
out_ready slack at dpl (ns)           +0.393         +0.226
Worst setup at gpl (ns)               +0.162         +0.159
Worst setup at dpl (ns)               +0.152         -0.175
Global route overflow (tracks)        1,422          140
Tightest area of the global route     127%           102%
u_outq.out_valid_q at (um)            (2740, 456)    (2701, 810)
===================================== ============== ==============

The worst path of top_04_queue lies in the solver lane, from
``s1_a_im_q[13]`` to ``s2_ir_q[70]``, and begins with a ``sg13g2_buf_1``
driving 0.076 pF. Run top_05_repair shows that this slack moves by up to
0.8 ns from one seed to the next, with or without the region.

Two other arrangements were placed and set aside. With both queues in one
region of 160 um by 320 um, the region crowded and ``out_ready`` missed by
0.042 ns at detailed placement, with the pilot inputs at +0.267 ns. With the
channel blockages alone, the output queue returned south of the channel, and
global placement missed by 0.816 ns (seed 1) and 1.243 ns (seed 2).

The ``out_ready`` path, 3.6 ns of input delay and 13 levels of the queue's
load control into about 180 registers, is now the tightest port path. It
meets at every seed tried, with at least +0.13 ns at detailed placement
before the setup repair.
