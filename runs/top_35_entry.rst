.. ===========================================================================
.. top_35_entry.rst  Coarse gates above the lower memory stack
.. ===========================================================================

=================================================
Run top_35_entry: coarse gates at the clock entry
=================================================

1. Change
=========

The top's ``clk_core`` pin lies on the south edge under the lower memory
stack. Since top_24_gates the seven coarse gates and their enable registers
stand beside the pin, so the seven gated trunks and the seven enable nets
cross the stack or go round its ends to reach their units, where most of
the overflow lies (top_33_draws). In release 1.0 only the ungated root
trunk went that way.

The floorplan now places the gates and their registers where the clock
enters the logic: above the memories that cover the pin's column with
their pin channels, at (1972.32, 533.00) um. One ``sg13g2_buf_8`` beside the
pin drives the wire up to the seven gates and to the branches' buffer, so
the port still drives two loads. The floorplan check measured the gates
from that entry.

2. Result
=========

The overflow rose on seeds 1 and 2 and stayed at the corners of the lower
stack and on TopMetal1 over it. The tree ahead of the gates got shorter:
the parts' latencies fell from 2.57 ns to 2.66 ns to 2.37 ns to 2.45 ns on
seed 1, with 47 balancing cells in place of 59. The table compares seeds 1
to 3 with top_33_draws.

======================= =========== =========== =========== ============ ============ ============
Figure                  Seed 1      Seed 2      Seed 3      Seed 1, new  Seed 2, new  Seed 3, new
======================= =========== =========== =========== ============ ============ ============
First route, tracks     22          24          14          34           37           15
End of stage, tracks    10          12          10          30           36           24
TopMetal1, first route  19          0           2           22           17           2
Setup at global route   -0.240 ns   -0.517 ns   -0.267 ns   -0.620 ns    -0.262 ns    -0.440 ns
Hold at global route    met         met         met         -0.017 ns    met          met
======================= =========== =========== =========== ============ ============ ============

3. Decision
===========

The gated trunks were not what crowds the stack's corners, and the change
was dropped. Detailed routing, idle power and sign-off were not run on these
layouts. The top's overflow stays open at the figure of top_32_routes.
