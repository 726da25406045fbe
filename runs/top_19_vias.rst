.. ===========================================================================
.. top_19_vias.rst  Via resistance of the technology LEF in the flow
.. ===========================================================================

=============================================
Run top_19_vias: the LEF's via resistance
=============================================

1. Cause and change
===================

The platform's RC script gives Via1 to Via4 2 ohm, TopVia1 0.4 ohm and
TopVia2 0.22 ohm, a tenth of what the technology LEF gives, and the flow's
estimates and its final extraction took those values. Sign-off and the
project's own extraction of each corner use the LEF's. On the worst setup
path of top_08_ports, the startpoint's net had 67 ohm in the flow's
extraction and 479 ohm in sign-off's. The flow now sets each via layer to
the LEF's resistance after the platform's script, for estimates and
extraction alike, at both levels. This run is top_14_target with that
change; the branch was routed again with it (branch_11_vias).

2. Result
=========

The table compares the flow's final figures and sign-off's timing of the
top (``signoff run --only timing,electrical``) with top_08_ports.

================= ========== ========== ============= ============= =============
Run               Overflow   Router     Flow setup,   Sign-off      Sign-off hold,
                             violations slow (ns)     setup (ns)    fast (ns)
================= ========== ========== ============= ============= =============
top_08_ports      6 on 6     0          +0.271        +0.289        +0.074
top_14_target     5 on 5     0          +0.103        not run       not run
top_19_vias       13 on 13   0          +0.152        +0.151        +0.032
================= ========== ========== ============= ============= =============

The flow's setup now agrees with sign-off's within 1 ps. The worst hold
path runs from ``u_covacc.cov_q[213]`` into ``u_cov3.u_macro`` at +0.032 ns;
the next is +0.081 ns.

The global route ended with 15 tracks over before the repair and 13 after
it, all on Metal2 with free tracks, at the same places as in the runs
before: west of the lower stack's inner memory, (1,468.8, 482.4) to
(1,540.8, 496.8) um, at the upper stack's west end, and in two pin
channels. The placement changes of top_14_target moved the figure by a few
tracks either way from one run to the next (5 to 19 over top_11_mouths to
top_18_reroute), so the figure of a single run shows no cause.
