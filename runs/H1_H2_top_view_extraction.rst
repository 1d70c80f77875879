.. ============================================================================
.. H1_H2_top_view_extraction.rst : top Liberty views against the layout
.. ============================================================================

================================================
H1 and H2: extraction of the top's timing views
================================================

1 Failing lines
===============

The hand-off check H1 (release clone of release 1.0, T17) found the top's
Liberty views outside the tolerance of 5 ps or 3% of the arc at every
corner:

.. code-block:: text

   RESULT liberty aladfar_acq SS FAIL 20 arcs, 5 outside tolerance, largest difference 28.0 ps
   RESULT liberty aladfar_acq TT FAIL 20 arcs, 6 outside tolerance, largest difference 24.5 ps
   RESULT liberty aladfar_acq FF FAIL 20 arcs, 7 outside tolerance, largest difference 22.8 ps

The arcs outside were the setup and hold of ``s_axis_tdata`` on
``clk_core`` and of the scan inputs on ``scan_clk``. The partition's views
passed (largest difference 6.1 ps).

2 Diagnosis
===========

The views were written in the router's session on its own extraction of
the top, and the check times the layout on the sign-off's SPEF. The
sign-off extracts in OpenROAD from the final DEF, with the platform's one
set of rules and a resistance for every via layer. The router's extraction
with the same rules and via resistances, with or without its timing
option, gave more wire capacitance than OpenROAD's on the same DEF, as the
following table shows.

================================ ============= ============
Extraction                       T17 top (pF)  P12 (pF)
================================ ============= ============
sign-off (Q12, S8)               115.1         59.0
OpenROAD, sign-off settings      115.1         59.0
router, same rules and vias      123.1         not run
router, flow setting             123.1         64.2
================================ ============= ============

The router's figures are 6.9% (top) and 8.8% (partition) higher. The
table's figures are sums of the nets' total capacitance over the same
nets, read from each SPEF. An earlier test in the
release clone wrote a view from the sign-off's SPEF, and its arcs met the
layout's within 0.1 ps.

3 Fix
=====

A new step of the top's view target (``extract-top``) extracts the final
DEF in OpenROAD with the platform's rules, the via resistances of the
platform's RC settings (V9 taking V8's) and one process corner, and writes
the top's hand-off SPEF. The view sessions read that SPEF instead of
extracting. On T17 it equals the sign-off's SPEF in every net's total
capacitance.

The partition's views and SPEF still come from the router's extraction.
They pass the check, and they feed the top's layout and sign-off, so they
were left as they are for this release.

4 Results
=========

H2 ran ``make handoff-checks`` in the project's build at commit 4797686 on
the layouts of the release clone (P12, T17), with the sign-off SPEF of the
top from Q12 and of the partition from S8. The largest differences are
given in the following table.

=============== ========= ========= =========
View            SS (ps)   TT (ps)   FF (ps)
=============== ========= ========= =========
top, H1         28.0      24.5      22.8
top, H2         13.5      9.7       7.4
partition, H2   6.1       3.5       2.9
=============== ========= ========= =========

Every arc of H2 lies inside the tolerance. The top's largest difference is
the minimum clock to output of ``s_axis_tready`` (535.2 ps on the layout,
521.7 ps in the view at SS). It is the same against the layout timed on the
hand-off SPEF, so it lies in the timing model and not in the parasitics.

5 Not checked
=============

The views are compared on 20 arcs a corner at the top and 16 in the
partition, not on every pin.
