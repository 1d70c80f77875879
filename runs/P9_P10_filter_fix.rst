.. ============================================================================
.. P9_P10_filter_fix.rst : partition layout after the filter fix
.. ============================================================================

=========================================================
P9 and P10: the partition after the filter fix
=========================================================

1 Cause and fix
===============

The filter fix (design review case C7) adds the prediction of the five
time-updated diagonal words in the first cycle of an update and the cap of
the loaded scale step, about 1% of the partition's cell area. Its first
layout grew to 77.0 x 135.5 um, over the locked outline goal of 10,420 um2,
and the sign-off's slack check missed by 5.4 ps on a seed output::

    fail output_setup/high_rate/SS: -0.005436 ns (at least 0),
         u_seed_out.seed[5]$_DFFE_PP_/QN to seed[5]; 35 of 169 endpoints miss

The floorplan now keeps the rows within the outline goal (P9, 58.1%), which
gave a routed flow slack of -15.9 ps in the filter's multiplier-to-bank
paths. Synthesis at high effort (P10) gives 38,206 cells for 39,291 and
5,341 um2 for 5,470, so the outline falls to 77.0 x 132.8 um at 57.8%, and
the routed flow slack to -4.3 ps. Two settings tried on P10 changed
nothing: a routed repair margin of 5 ps with two rounds (-4.3 ps again), and
before that on P9 the seed registers' early buffers with 12 loads (-24.9 ps,
one buffer took 90 ps) or four levels up the tree (-14.8 ps).

2 Figures
=========

The runs are given in the following table. Setup is the flow's routed
figure at SS, and the sign-off column the ``--only slack,electrical`` run
on the run's database.

===== ========= ============================ ============ ============ =============================
Run   Commit    Change                       Setup (ps)   Outline (um) Sign-off slack
===== ========= ============================ ============ ============ =============================
P7    e008248   before the filter fix        +2.4         77.0 x 133.9 +6.2 (S1)
P9    62deeed   filter fix, outline goal     -15.9        77.0 x 135.0 not run
P10   68d63cf   synthesis at high effort     -4.3         77.0 x 132.8 -1.4 (rx_valid), -1.0 (seed[4])
P11   ac13f0d   threshold swap after routing +6.0         77.0 x 132.8 PASS (Q5)
===== ========= ============================ ============ ============ =============================

3 Threshold swap (P11)
======================

P10 missed the sign-off's setup by 1.4 ps on ``rx_valid`` and by 1.0 ps on
``seed[4]``. The input register of ``rx_valid`` sits on the main tree
(236 ps after the pin at SS) behind six hold buffers, whose endpoints kept
65 ps of hold at FF, and ``seed[4]`` leaves from a register on an early
buffer. The route step now ends with a scripted swap on the routed
database: cells on paths within 6 ps of the target at SS take their SLVT
twin (same footprint and pins, so no wire moves), and delay cells on such
paths are swapped one at a time only while the endpoint keeps 15 ps of
hold at FF. It swapped 163 logic and 7 delay cells (SLVT 15.3%), the flow
reads +6.0 ps at SS and +9.8 ps of hold at FF, equivalence holds, and the
sign-off's slack and electrical checks pass (Q5). The top rebuilt on these
views (T15) meets +11.5 ps at SS after its routed repair round. A whole
sign-off run of the partition has not been made since the filter fix.
