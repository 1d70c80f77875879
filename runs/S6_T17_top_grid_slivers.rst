.. ============================================================================
.. S6_T17_top_grid_slivers.rst : M7 slivers of the top's grid
.. ============================================================================

==========================================
S6 and T17: M7 slivers in the top's grid
==========================================

1 Failing lines
===============

The release run of the top (S6) failed its drc check on two markers:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 1198 s
         fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two
         opposite sides : 11nm' at (469.20, 49.98), (297.62, 49.98); stock blocks have none

The deck runs on 308 of the die's 1,540 windows.

2 Diagnosis
===========

A listing of the M7 special wires of the routed top found five that are far
narrower than the grid's 0.544 um straps, all running from y = 49.96 um to
the north band:

=========== ============ ============
Net         x (um)       Width (um)
=========== ============ ============
VDD         297.600      0.032
VSS         297.664      0.032
VDD         469.184      0.032
VSS         469.248      0.032
VDD         551.424      0.160
=========== ============ ============

They are what pdngen leaves of a core M7 pair where a partition's macro
grid, with its halo, cuts it. A V7 via on a sliver 32 nm wide cannot have
the rule's enclosure, and both markers lie where a sliver ends under the
lowest M8 strap (y = 49.88 to 51.48 um).

3 Fix
=====

The grid step now removes every M7 special wire narrower than half the
strap width, with the vias that land on it (290 vias at T17). The slivers
carry no current worth keeping, since each core pair beside them stays
whole. The feed points of the bump array did not change.

4 Results
=========

The following table compares the two layouts, from the flow's final report
and the sign-off runs S6, Q10 and S7.

====================================== ============== ==============
Figure                                 T16            T17
====================================== ============== ==============
M7 slivers in the grid                 5              0
drc, V7.M7.EN.1 markers                2 (S6)         0 (Q10)
setup, sign-off, SS                    +36.6 ps (Q8)  +36.5 ps (Q10)
hold, sign-off                         +4.0 ps (Q8)   +9.6 ps (Q10)
top cell area                          4,715.8 um2    4,727.2 um2
wire length                            687,071 um     685,301 um
clk_core insertion, flow, SS           420.9 ps       356.6 ps
====================================== ============== ==============

The rebuilt top placed and routed differently from T16 after the grid
change, and its clock tree came out 64 ps shorter at SS.

5 Unchecked
===========

The drc check draws 308 of 1,540 windows, so the sliver listing, not the
check, shows that no such wire is left.
