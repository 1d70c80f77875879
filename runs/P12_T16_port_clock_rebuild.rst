.. ============================================================================
.. P12_T16_port_clock_rebuild.rst : port-clock fix on the current filter
.. ============================================================================

=====================================================
P12 and T16: the port-clock fix on the current filter
=====================================================

1 Failing lines
===============

The tree fix of run P8 (record ``P8_port_clock_skew.rst``) was made on the
RTL ahead of the filter fix of design review case C7, so the partition of
P11 and the top of T15 still carried the old tree. Their own checks read:

.. code-block:: text

   clock_report_acq_port  clk_port skew 109.9 ps at SS against 80 ps (R1)
   flat_port_clocks       109.6 ps at SS, 280.8 ps with the rate mux's select registers (F1)
   flat_timing_hold       -15.9 ps, seed outputs of ports 6 and 7 in scan shift (F1)

2 Changes
=========

The P8 tree was laid on the current RTL without change: the north clock
gate on the output of the root buffer, the seed registers in equal groups
fed by one buffer from the net three levels up, seed_valid on a buffer of
its own, the unloaded branch removed, and the early-clocked flops at the
ends of the scan chains. Placement is now redone when the early gates or
registers change. The flow's hold exception on capture across the
core-to-port crossings covers scan flops only, and its ground is written
beside it: with ``scan_en`` high a scan flop's D is not selected, which the
scan shift simulation shows, and a copy whose one flop takes D in shift
fails that simulation. The integration notes ask test patterns to mask the
capture of those registers.

The functional outputs in scan shift were timed at the top from the mean
register arrival, which the top alone places at its own registers and
partition pins and flat timing places inside the partitions. Nothing reads
those outputs while the chains shift. The scan shift mode now times them
from the ``scan_clk`` pin, with the chain outputs' shares, so the top and
the flat timing share one reference. The configuration entry that held
them to the mean went, since only the locked limits can name the pin.

The flat timing judged the port skew over every register that the rate
clock reaches, the rate mux's select registers included. Those registers
run on the rate clock ahead of the mux and form a domain of their own (the
design specification's clock table), while the port domain is the mux
output. The flat check now holds each of the two to 80 ps, gives the spread
across both for information, and has a refusal at a 1 ps limit.

3 Results
=========

The following table compares the runs before and after, from the flow's
final reports, the routed clock report (R2), the flat timing (F2) and the
sign-off's slack and electrical checks (Q7, Q8).

====================================== ============== ==============
Figure                                 P11 / T15      P12 / T16
====================================== ============== ==============
partition setup, flow, SS              +6.0 ps        +8.8 ps
partition hold, flow, FF               +9.8 ps        +8.5 ps
partition port clock, max at SS        323.1 ps       267.0 ps
partition port clock skew, SS / FF     109.9 / 79.9   44.8 / 42.1
partition placed cells                 48,142         46,190
partition hold cells                   4,442          3,088
partition SLVT share                   15.3%          16.2%
top setup, sign-off                    +34.2 ps       +36.6 ps
top hold, sign-off                     +9.5 ps        +4.0 ps
top placed cells                       33,589         33,280
flat port skew, SS                     109.6 ps       44.8 ps
flat hold, worst mode and corner       -15.9 ps       +7.1 ps
flat setup, SS                         --             +17.4 ps
====================================== ============== ==============

The sign-off's slack and electrical checks pass at both levels (Q7 at the
partition, Q8 at the top). The clocks check of Q7 was stopped after 20
minutes in its timing audit, since the whole run S3 that followed runs it.

4 Unchecked
===========

Capture under ``scan_clk`` is not timed in any mode. The flat figures of F2
use the flow's netlists and extracted wires, not the sign-off's.
