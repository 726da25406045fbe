.. ===========================================================================
.. check_02_gates.rst  Clock gate test enables on scan_en
.. ===========================================================================

==========================================
Run check_02_gates: clock gate test enable
==========================================

1. Result
=========

Synthesis infers fine clock gates from register enables on
``sg13g2_slgcp_1`` and ties their test enable low. The kit's Liberty marks
pin ``SCE`` of that cell as its ``clock_gate_test_pin``, and ``GATE`` as its
functional enable. With ``SCE`` held low, a gate whose enable is low in
shift mode stops the clock of its flops, and the chains behind it do not
shift. The synthesized netlists held these gates:

.. code-block:: text

   fde_branch  sg13g2_slgcp_1 clockgate$_1 .. clockgate$_4   SCE(_14158_)  tie low
               u_bctl, u_binmac, u_fft gates               SCE(scan_en)
   fde_top     6 inferred gates                            SCE tie low
               u_input_gate and 6 unit gates               SCE(scan_en)

2. Fix
======

The scan flop stage now finds every cell that its Liberty marks as a clock
gate, looks up its test enable in the kit settings, and joins that pin to
``scan_en``. A tie cell left without loads is removed. A clock gate without
a known test enable stops the stage. The stage reports:

.. code-block:: text

   fde_branch  scan: 7 clock gates, 4 test enables joined to scan_en
   fde_top     scan: 13 clock gates, 6 test enables joined to scan_en

The floorplan check traces ``scan_en`` through buffers and inverters, and
requires every clock gate's test enable among its loads with an even number
of inversions. It passes on both placed levels:

.. code-block:: text

   pass  all 7 clock gates have their test enable on scan_en
   pass  all 13 clock gates have their test enable on scan_en

As a cross-check outside the flow, the static timer with ``scan_en`` set to 1
reads logic 1 on the ``SCE`` pin of all 7 branch gates and all 13 top gates.

3. Faulty input
===============

``make test-floorplan-check`` now takes its faulty layouts from the stitched
branch that CI checks, not from the detailed placement, and adds one fault:
``tied_test_enable`` moves the test enable of the first clock gate in the DEF
from its net to the tie-low cell's net. The check fails on it:

.. code-block:: text

   FAIL  all 7 clock gates have their test enable on scan_en {clockgate$_1 on _14158_}

The four faults of the first record still fail, each with its message. On
the stitched branch the turned memory no longer fails the halo item, since
halos are judged only after legalization.
