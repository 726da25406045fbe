.. ===========================================================================
.. check_03_die.rst  Project checks of the routed die
.. ===========================================================================

=====================================
Run check_03_die: checks of the die
=====================================

1. Scope
========

Sign-off judges each level alone, the top with the branch's Liberty view
in each instance. The targets that join the levels, and those that the
sign-off command does not measure, are judged by the project's own checks
on the routed databases of branch_10_repair and top_08_ports, run by
``make own-checks``. Each check was also run on a faulty input and failed
there. The figures below come from the runs of commits f7a6cb4 (static
checks), d662f0b (simulation checks), 4f7d8f7 (antenna) and the commit that
adds the power check.

2. Results
==========

The table gives each check, its limit and what it measured.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Check
     - Limit
     - Measured
   * - ``check-flat-timing``
     - no negative slack
     - setup +0.271 ns (slow, ``func``), hold +0.022 ns (fast, ``func``)
       and +0.005 ns (slow, ``func``); ``shift`` +1.281 ns and +0.117 ns
   * - ``check-clock-tree``
     - ``clk_core`` skew 0.6 ns, insertion 5.1 ns
     - skew 0.470 ns, insertion 2.747 ns at the slow corner over 10,035
       flops and 22 memory clock pins
   * - ``check-utilization``
     - 52% at the start, branch 1.5:1
     - both levels 52.0% at the start, 53.4% and 53.3% routed; branch
       1.4997:1
   * - ``check-gated-share``
     - at least 90% of core flops
     - 93.3% of the die (top 91.2%, branch 95.4%)
   * - ``check-scan-shift``
     - every chain shifts, every flop on one chain
     - 38 chains of 7 to 424 flops, 10,309 flops
   * - ``check-four-state``
     - no unknown control output after reset
     - none in 19,038 core cycles, through one block of 256 bins
   * - ``check-idle-power``
     - idle at most 15% of full load
     - 7.53 mW against 64.14 mW of standard-cell power at the typical
       corner, 11.7%
   * - ``check-antenna-strict``
     - no violation
     - 0 violations of 31 rules in the top's GDS

3. Observations
===============

The flat run agrees with each level's own timing. Its worst setup path,
from the covariance memory ``u_cov3`` to the smoother's input register, is
the top's own, and the worst hold path, +0.005 ns at the slow corner, ends
on the data input of that memory. The worst path through a branch's pins
has +0.914 ns of setup and +0.246 ns of hold. The branch's Gray count into
its synchronizer keeps +5.893 ns under its own bound in each instance.

The clock arrivals of the four branches are offset from each other by up
to 0.2 ns, following their distance from the root of the top's tree:

.. code-block:: text

   clk_core   top            5083         6         2.426 to 2.747
   clk_core   u_branch0      1238         4         2.479 to 2.658
   clk_core   u_branch1      1238         4         2.440 to 2.620
   clk_core   u_branch2      1238         4         2.360 to 2.540
   clk_core   u_branch3      1238         4         2.277 to 2.457

The earliest sink is the overlap-save memory of ``u_branch3`` and the
latest a register of the register port at the top, which leaves 0.13 ns
of the skew limit. The idle power is mostly the top's clock tree
(3.1 mW of 7.5 mW), which runs in every cycle up to the clock gates and at
the flops that no gate covers.

4. Faulty inputs
================

The table gives each faulty input and the line with which its check
failed. Each make target passes only when the check fails on its input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Faulty input
     - Failure
   * - top SDC with a 5.0 ns core clock
     - ``FAIL flat-timing: negative slack, setup -1.963 ns at 5863
       endpoints (slow func)``
   * - four delay cells on one branch flop's clock pin
     - ``FAIL clock-tree: clk_core skew 2.712 ns over 0.6``
   * - a 0.05 ns clock-path slew limit in the SDC
     - ``FAIL clock-tree: 8530 clock pins over the 0.05 ns slew limit``
   * - branch core cut by 20 rows
     - ``FAIL utilization: fde_branch starting utilization 57.4% is not
       52% within 0.5``
   * - the branch's largest clock gate bypassed
     - ``FAIL gated-share: 74.7% of 10035 core flops behind a clock gate,
       under 90%``
   * - two scan inputs swapped in the branch
     - ``FAIL scan-shift: 160 registers on no chain``
   * - a scan input of top chain 30 tied low
     - ``FAIL scan-shift: chain 30: reaches constant 1'b0 in fde_top``
   * - a reset pin of the output queue tied inactive
     - ``FOURSTATE out_valid unknown (x) at core cycle 26``
   * - a gate under an unprotected Metal1 plate
     - ``FAIL antenna: 7 violations of 31 rules``

The faulty inputs of the power check are listed in its README.

5. Not checked
==============

The flat run reads the flow's one extraction at both corners, where
sign-off extracts each corner with its own RC scale, so its slacks can
differ from sign-off's by a few picoseconds. No SDC limits the slew on
clock paths, so no clock slew limit is judged; the worst clock pin slew is
0.134 ns at the slow corner. The scan check shifts without timing, and the
four-state run compares no output value with the model.
