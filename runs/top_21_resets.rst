.. ===========================================================================
.. top_21_resets.rst  Reset ports timed from the clock's source
.. ===========================================================================

================================================
Run top_21_resets: reset delay from the port
================================================

1. Cause and change
===================

With each corner's own extraction, the flat timing of top_19_vias failed
the reset bound of the top's SDC by 0.685 ns at the slow corner:

.. code-block:: text

   slow  func  setup   -0.685  rst_radio_n -> u_branch2/u_track_reset.release_out$_DFF_PN0_

The SDC bounds reset assertion at every synchronizer to one core period from
the port, without clock latency (``set_max_delay -ignore_clock_latency``).
The reset ports' input delays referred to the registers' mean clock arrival,
as the data ports' budgets do, so 2.841 ns of clock latency entered the path
as input delay, and the bound left 4.16 ns for a path that crosses the die to
the east branches. Sign-off of the top does not see the path, which ends at
a branch's pin, so the top's repair never shortened it. The reset ports'
input delays of both modes now refer to the clock's source, and the bound
measures the reset's own delay, as the specification states it
(section 2.2).

2. Result
=========

The SDC change routed the top again from its floorplan. The reset paths met
with about 2 ns to spare, but the new placement missed setup by 0.139 ns on
three spectrum outputs (``u_outq.out_word_q[10]`` to ``out_data[10]``) at the
slow corner with maximum RC, which the flow had timed at +0.090 ns with
nominal RC. The overflow was 18 tracks on 18 edges. The flow's estimates
then took each corner's RC (top_22_corners).
