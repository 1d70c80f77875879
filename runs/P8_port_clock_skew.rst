.. ============================================================================
.. P8_port_clock_skew.rst : port-clock skew and hold cells of the partition
.. ============================================================================

===================================================
P8: port-clock skew and hold cells of the partition
===================================================

1 Failing lines
===============

The routed clock report of P7 (run R1) missed the 80 ps skew of the port
domain that the *Aladfar-ACQ design specification* gives in section 8.9,
which binds every register of the domain:

.. code-block:: text

   clock clk_port judged insertion,skew registers 5916 min 199.5 max 309.4 mean 283.0 skew 109.9 skew_early_out 33.9 early 705 slew 63.8
   clock report: acq_port high_rate SS: clk_port skew 109.9 ps over 80.0 ps

The fast corner read 74.9 ps. Sign-off passed only because the north and
seed registers were listed under ``[[timing.offset]]``.

2 Diagnosis
===========

The early branches themselves made most of the late tail. A tree step that
stopped after the tree builder, on placement estimates, put the main tree at
270 to 289 ps. The moves behind it added 26 ps to the latest register:

- The north clock gate hung on the port test mux's output, which drives the
  tree's root buffer. The extra pin and wire on that AO22 slowed the mux and
  the root by 11 ps, and so every register of the domain.
- The leaf buffer that had fed the gate stayed in place, without loads, on
  the level-two net 32 um away, and slowed the whole tree by about 4 ps.
- The six seed group buffers and the seed valid register hung on the
  level-three net of the south half, which then carried 31.6 fF against
  14.4 fF on the north half. Its slew held the south half 12 to 25 ps late,
  and every register after 292 ps lay there.

The early registers were at once too early: the gated north registers at
207 to 221 ps and seed_valid at 199.5 ps with 63.8 ps of slew. Hold repair
took 3,840 cells. The following table gives their cause, by the worst path
through each chain of cells at FF in the flow constraints.

================================================ ======== ========
Cause                                            P7       P8
================================================ ======== ========
north symbol inputs (``-min 0`` at the pin)      2,491    2,410
north control inputs                             40       35
channel inputs and outputs (``-min -10%``)       274      302
scan links from an early flop to a later one     130      0
other scan links                                 342      36
capture across the core-port crossings under     457      0
scan_clk, into scan flops
the same into the synchronizers' first stages    63       25
gated symbol registers to the lane select        24       0
scan ends, and chains that no path times         19       6
total                                            3,840    2,814
================================================ ======== ========

Three causes lay in the flow, not in a limit:

- The flow constraints leave ``scan_en`` and ``test_mode`` free, so the
  crossings between the core and port domains were timed for hold under
  scan_clk, across the whole skew of the two trees. No sign-off mode
  captures across them, and in shift a scan flop takes SI.
- The chains were stitched by location only, and every link from a gated
  north register or a seed register to a later flop needed as much delay
  as the offset.
- The hold margin of 10 ps came on top of the 8 ps uncertainty. At route,
  paths 1 ps short of it took an HB4 and an HB2 (57 ps at FF and 168 ps at
  SS), which left the north inputs short of setup at SS.

3 Fix
=====

- The north clock gate hangs on the output of the root buffer, and the tree
  buffers that the moves leave without loads are removed.
- The seed registers hang on equal groups of at most 25, fed by one buffer
  beside the level-four buffer on the seeds' side, so that the level-three
  net carries one load for them. seed_valid, an RVT register about 25 ps
  slower to its pin than the SLVT seed bits, takes a group buffer of its own.
- Each chain ends with its gated north registers and then its seed
  registers, so that no link runs from an early flop to a later one.
- The flow constraints free the D pins of scan flops from the hold check
  from the core domain. The synchronizers' first stages keep theirs, since
  they capture in shift too.
- The hold margin is 5 ps.
- The ``[[timing.offset]]`` entry is removed. Without it the sign-off clock
  check held all 712 port registers to the mean arrival, and the farthest,
  a gated north register, lay 37.8 ps from it at SS, 34.9 at TT and 32.7 at
  FF, against 47.1 ps.

4 Results
=========

The following table compares the rebuilt P7 (commit ``2dbf396``, the same
layout to the byte) with P8. Skew and insertion are from the routed clock
report, slack from the flow's final report and from the sign-off run
``--only slack,electrical,clocks`` (ps).

================================ ============== ==============
Figure                           P7             P8
================================ ============== ==============
skew, high_rate SS / FF          109.9 / 74.9   54.8 / 48.6
skew, low_rate SS / FF           109.9 / 74.9   54.8 / 48.6
skew without the early registers 33.9           22.2
insertion, latest register, SS   309.4          281.8
mean arrival, SS                 283.0          265.5
worst clock-pin slew, SS         63.8           32.2
setup, flow / sign-off           +2.4 / +6.2    +0.5 / +2.4
hold, flow / sign-off            +10.5 / +11.5  +3.8 / +3.4
hold cells                       3,840          2,814
placed cells                     48,273         46,369
cell area, fill and taps out     6,931.6 um2    6,801.9 um2
================================ ============== ==============

The worst setup at sign-off is the seed_valid output, and the worst hold
the channel input ``req_data[17]`` at FF. The placed cells by class, from
``scripts/cell_classes.tcl`` on ``6_final.odb``, are given in the following
table.

============== ======== ========
Class          P7       P8
============== ======== ========
logic          29,225   30,369
flops          6,350    6,350
clock tree     302      300
port buffers   817      818
hold           3,840    2,814
repair         7,739    5,718
placed         48,273   46,369
fill           113,662  118,199
tap            1,718    1,718
============== ======== ========

Setup repair rebuilt fewer cones of logic in P8 (1,601 cells against
3,174), which leaves more of the synthesized logic and explains most of the
fall in the repair class. Its share moves from run to run, and this fall is
not claimed for the fix.

5 Runs that failed, and what is unchecked
=========================================

Three layouts came before P8:

- The tree alone (gate on the root buffer, one feed for the seeds, the
  unloaded buffer removed) met the skew (59.6 ps at SS, 52.8 at FF) but
  missed setup by 9.4 ps: seed_valid by 7.3 ps on its group buffer, and one
  north input by 1.8 ps under the 10 ps hold margin.
- With seed_valid on its own buffer, the chain ends and a hold exception on
  all core-to-port registers, setup still missed by 1.1 ps on the north
  inputs.
- With the 5 ps margin the flow met timing, but the scan_shift mode missed
  hold by 5.0 ps at FF on ``u_cdc.u_time_sync.stage``, which the exception
  had freed. It now covers scan flops only.

No whole sign-off run was made on P8, nor the flat timing of the top with
eight P8 partitions. The partition's hold is now +3.4 ps at sign-off, and
flat timing read hold 2 ps worse than the partition alone on P7. The scan
shift simulation of the placed partition passed on all four chains (1,962,
1,962, 1,961 and 418 flops); the top's chains were not simulated. Capture
across the core-port crossings under scan_clk has no hold check now, so a
test that captures across them must mask those registers. The pending rows
``clock_report_acq_port`` and ``flat_port_clocks`` were not rerun by
``make reports`` and ``make flat``, which need the top's database.
