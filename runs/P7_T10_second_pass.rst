.. ============================================================================
.. P7_T10_second_pass.rst : partition tree, top scan, port buffers
.. ============================================================================

=========================================================
P7 to T10: partition tree, top scan, port buffers
=========================================================

1 Partition (P7)
================

P6 missed setup by 24.5 ps at SS on ``seed_valid``, whose register sat on an
early buffer with 50 loads (82 ps) and which leaves through an inverter and
the port buffer. The leaf clusters went from 50 to 25, which brought the
early buffers to 54 ps, and the ``seed_valid`` register now hangs on the net
that feeds them. The routed flow timing moved from -24.5 to +2.4 ps at SS.

The first whole sign-off run on this layout then failed setup by 35.7 ps on
``rx_sob_lane[2]``. The partition's modes gave the north and seed budgets
against the rate mux's generated clock, whose edge leaves the mux about
50 ps after the pin at SS, so the front end's launch moved 50 ps late. The
budgets now name the rate clock at the pin, as the flow SDC already did, and
sign-off slack passes in every mode and corner (+6.2 ps setup, +11.5 ps
hold). The rebuilt partition is the same to the byte, since the flow SDC's
timing did not change.

The same run found 580 of 712 port registers more than 47 ps from the port
clock's mean arrival. They are the north input registers and the seed
registers, clocked early on purpose, and are now listed as clocked apart
for pin timing. The specification's 80 ps skew is judged by the routed
clock report, where it is missed (109.9 ps at SS on late arrivals).

Two variants were tried at global route and dropped: the seed registers'
buffers two levels up (setup -56 ps at global route, the paths into them
lost their slack) and the input clock gate one level below the root with
clusters of 16 (spread 99 ps, no gain).

2 Top (T8 to T10)
=================

T8 stitched the top's own 5,895 flops into four chains, kept a full third
of the M7 tracks (the stripes were chosen per period, and the die edges cut
the outer ones to 32.8%), and put a buffer beside each SRAM clock pin, where
the channel wire alone gave 147 ps of slew at SS.

T9 gave every switching port a BUFx4 (5,880), the clocks aside. The north
ports' buffers stand in a fenced band of 12 rows over the partitions, which
makes the die 3.24 um taller. In the first try the placer drew the test mux
on ``clk_core`` 290 um west towards the test pins and the tree added 290 ps
of insertion (737 ps at SS); the mux is now held beside the ``clk_core`` pin
through global placement.

A sign-off slack run on T9 then failed hold in scan shift by 20 ps on five
``s_axis_tdata`` inputs, which the flow SDC timed only against ``clk_core``.
T10 times the functional inputs against ``scan_clk`` as well, as the
scan_shift mode does, so hold repair sees them.

3 Figures
=========

The flow's own routed figures are given in the following table (SS for
setup and clocks, FF for hold, ps).

============================= ======== ======== ======== ======== ========
Figure                        P6, T7   P7       T8       T9       T10
============================= ======== ======== ======== ======== ========
partition setup               -24.5    +2.4
partition hold                +10.8    +10.5
partition port clock spread   90.1     100.5
top setup                     +27.5             +45.1    +31.5    +12.6
top hold                      +15.8             +10.5    +8.6     +8.4
top clk_core insertion        539               445      412      401
top clk_core skew             65                31.7     37.3     30.1
router violations             0, 0     0        0        0        0
============================= ======== ======== ======== ======== ========

The partition run takes 2 minutes 51 seconds from synthesis to GDS and
views, the top 1 to 3 minutes.

4 Static drop at the top (after S2)
===================================

The whole sign-off run S2 read 2.91% of static drop on both rails at the
partitions' centres, where the check draws each partition's 18 mW at one
node, with the kit's sheet resistances (M6 0.38, M7 to M9 0.401 ohm per
square). Its own analysis repeated with M6 and M7 made ideal read 0.98%,
and with M8 and M9 ideal 1.90%. A trial grid in a separate build folder
(M6 straps of 0.576 um, M7 pairs of 2.0 um, M8 and M9 straps of 2.0 um)
routed clean, met the limit on VDD, but read the VSS mesh as floating
(109%) and missed scan-shift hold by 1.7 ps, so it was not adopted. The
miss stands in ``signoff/pending``.
