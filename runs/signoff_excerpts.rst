.. ============================================================================
.. signoff_excerpts.rst : excerpts of the sign-off command's reports
.. ============================================================================

=====================================
Excerpts of the sign-off reports
=====================================

1 Whole run, acq_port
=====================

``signoff run signoff/acq_port.toml --record`` on the routed partition of run
P7, at commit 3ae041d, in 33 minutes::

    PASS  lock, placement, size, structure, grid, crossings, design, lvs,
          electrical, parasitics, corners, slack (51 of 51), equiv, bench,
          coverage, routing, drc, rtl, gatesim (24 of 24), power, ir,
          mutants, clocks, constrained, exceptions, sdc
    N/A   frozen, rebuilt, antenna, macros, levels, goals, faults, record
    figures: synth_cells=39028 placed_cells=48273 cell_area_um2=6931.6
             utilisation_pct=68.9 setup_slack_ns=0.006156 hold_slack_ns=0.01151
             power_mw=18.04 ir_drop_pct=0.316 mutants_percent=86.7
             control_mutants_percent=85.0 lines_percent=98.7
             branches_percent=95.9 clock_slew_ps=58.0 router_violations=0
    SIGNOFF PASS acq_port: 26 passed; not applicable: frozen, macros, antenna,
          rebuilt, levels, goals, faults, record

The run before it, on the same layout, failed setup by 35.7 ps on a north
input (the budgets named the rate mux's generated clock), caught 24 of 30
mutants, and found the early port registers more than 47 ps from the mean
arrival. The record ``P7_T10_second_pass.rst`` gives the fixes.

2 Whole run, aladfar_acq
========================

``signoff run signoff/aladfar_acq.toml --record -j 4`` on the routed top of
run T10 with the partition of run S1, at commit 5dc9ccb, in 93 minutes::

    PASS  lock, size, structure, design, equiv, placement, bench (32 of 32),
          crossings, rtl, coverage, gatesim (24 of 24), lvs, parasitics,
          electrical, slack (60 of 60), corners, power, grid, macros, drc,
          clocks, exceptions, constrained, sdc, levels, goals
    FAIL  ir           0 of 2 items passed
          drop/VDD: 2.911 % (at most 2), 20.4 mV at u_port6 (591.6, 120.69)
          drop/VSS: 2.9106 % (at most 2), 20.4 mV at u_port7 (674.784, 120.69)
    OPEN  mutants      1 of 2 items passed
          all: 83.333 % (at least 85), 25 of 30 caught
    figures: synth_cells=19415 placed_cells=44340 die 766.854 x 193.32 um
             setup_slack_ns=0.01809 hold_slack_ns=0.0084 power_mw=184.55
             lines_percent=98.5 branches_percent=96.1 router_violations=0
    SIGNOFF FAIL aladfar_acq (not signed off): 27 passed; failed: ir;
          open: mutants

The drop was not yet in ``signoff/pending`` when the run started, so the
verdict is FAIL rather than OPEN. Both yosys proof processes of the mutant
check were stopped by the kernel for memory during the run (their OOM score
raised, so that the run itself went on).

3 Function, top level
=====================

``signoff run signoff/aladfar_acq.toml --only lock,design,bench,mutants``,
in a clean clone, before the testbench cases of commit 02f69f3::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        32 of 32 items passed, 25 s
    OPEN  mutants      1 of 2 items passed, 616 s
    figures: bench_acq_period=800 bench_seed_latency=752

With the testbench cases of commit 02f69f3 the mutation check caught 25 of
30 over all modules and 17 of 20 in control logic. Its proof step was
stopped both times (yosys exited with -9).

4 Early runs on the placed levels
=================================

``make early`` at commit 80388f2::

    acq_port     PASS lock, placement, constrained (26), exceptions (3), sdc (32)
                 SIGNOFF PARTIAL acq_port
    aladfar_acq  PASS lock, placement, constrained (26), exceptions (3), sdc (46)
                 SIGNOFF PARTIAL aladfar_acq

5 Timing and layout groups on the routed levels
===============================================

``signoff run signoff/aladfar_acq.toml --only
slack,electrical,clocks,placement,macros,routing,grid`` on the routed top of
run T6, before the test-mux fix and on the second set of partition views
(75 minutes)::

    PASS  placement    4 of 4 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        20 of 60 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    figures: die 766.854 x 190.08 um, router_violations 0,
             setup_slack_high_rate_SS_ns -1.241, hold_slack_high_rate_SS_ns -0.467

``signoff run signoff/acq_port.toml --only
slack,electrical,clocks,placement,routing,grid`` on the routed partition of
run P5, stopped after 53 minutes with the clocks check still running::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        23 of 51 items passed
          setup/high_rate/SS -1.077 ns, hold/high_rate/SS -0.207 ns

Both slack failures come from scan_clk reaching functional registers
through the mapped test mux (record ``P6_T7_test_mux.rst``). Neither run was
repeated after the fix in this session, and no whole sign-off run of either
level has been made.

6 Runs with --only after S1 and S2
==================================

These runs judge single checks on the layouts of runs T11 to T14 and P10
(``runs/index.rst``). They are not whole runs, so their verdict line reads
FAIL where a pending row that they cleared was still listed, or PARTIAL.

Q1, ``--only power,ir,grid,routing -D top_build=...`` on T11 (the grid by
region, partition of S1)::

    PASS  power        20 of 20 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      router_violations=0
    ir    drop/VDD  1.4219 % (at most 2), 9.95 mV at u_port0 (91.344, 120.69)
          drop/VSS  1.2964 % (at most 2), 9.07 mV at u_port2 (257.904, 120.69)
          fail pending/*: nothing fails under the pending row aladfar_acq:ir: remove the row

Q2, ``--only constrained,sdc,slack`` on T13::

    PASS  slack        60 of 60 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          46 of 46 items passed
    figures: setup_slack_ns=0.030123 hold_slack_ns=0.010878

Q3, ``--only mutants -j 4`` on the merged RTL and testbench::

    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    note: survivors were not tried for equivalence: yosys exited with -9
    fail pending/*: nothing fails under the pending row aladfar_acq:mutants: remove the row

Q4, ``--only slack,electrical`` on the partition of P10::

    FAIL  slack  setup/high_rate/SS: -0.001366 ns, rx_valid to u_rx_capture.rx_valid_q
                 output_setup/high_rate/SS: -0.001023 ns, u_seed_out.seed[4] to seed[4]
    PASS  electrical   19 of 19 items passed

Q5, ``--only slack,electrical,clocks`` on the partition after the threshold
swap (commit ac13f0d)::

    PASS  electrical   19 of 19 items passed
    slack  51 of 52 items passed
           fail pending/*: nothing fails under the pending row acq_port:slack: remove the row

Q6, ``--only slack,electrical`` on the top of T15 with the partition of P11
and the shift budgets of commit 4e11b12::

    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    figures: setup_slack_ns=0.034211 hold_slack_ns=0.009493

A first try with the functional inputs' shift budget at 90% from the mean
arrival failed setup in scan_shift by 150 ps on the partitions' rx_sym arcs
(3,005 of 17,502 endpoints); 80% passes.

Q7, ``--only slack,electrical,clocks`` on the partition of P12 (commit
d1812f9). The clocks check was stopped in its timing audit, since S3 runs
it::

    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        51 of 51 items passed, 110 s

Q8, ``--only slack,electrical`` on the top of T16 with the partition of P12
(commit 706c2f2)::

    PASS  electrical   19 of 19 items passed, 373 s
    PASS  slack        60 of 60 items passed, 374 s
    figures: period_ns=0.94118 setup_slack_ns=0.036627 hold_slack_ns=0.004047

7 Whole runs on the layouts of P12 and T16
==========================================

S3, ``signoff run signoff/acq_port.toml --record`` through ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 706c2f2. Both levels
were built from that clone. While the partition's run was under way the
clone was moved on to commit f6aa6bf, which changes no layout input and
nothing that the partition's run reads (documents, runs, report scripts and
the top's sign-off configuration). The make was stopped after this run, and
the top's figures were recorded by Q9::

    PASS  slack        51 of 51 items passed, 136 s
    PASS  power        6 of 6 items passed, 568 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  clocks       21 of 21 items passed, 1934 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=38206 die_area_um2=10229
             core_area_um2=10048 cell_area_um2=6856.6 wire_length_um=3.3097e+05 power_mw=18.383
             period_ns=0.94118 setup_slack_ns=0.010923 hold_...
    SIGNOFF PASS acq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Q9, the top's figures for the record, in the same clone after S3, in two
runs: ``--only lock,design,size,bench,placement,slack,power --record`` and
``--only routing --record``. A first try that also held the constraint
audits (constrained, exceptions, sdc) was stopped after 20 minutes in their
timing audit; their figures (55,786 timed endpoints, 16 exceptions over
104 endpoints) equal those of the early run at the same commit and of S2,
and were kept::

    PASS  bench        32 of 32 items passed, 44 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  slack        60 of 60 items passed, 366 s
    PASS  power        20 of 20 items passed, 384 s
    N/A   record       10 figures were written to runs/signoff.csv, not compared
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=19428 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4715.8 power_mw=186.48 period_ns=0.94118
             setup_slack_ns=0.036627 hold_slack_ns=0.004047
    PASS  routing      6 of 6 items passed, 367 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: wire_length_um=6.8707e+05

8 Release runs
==============

S5 and S6 ran through ``make release`` in a clean clone of commit c2cc7c4,
which built both levels first. S5, ``signoff run signoff/acq_port.toml
--release``::

    PASS  slack        51 of 51 items passed, 116 s
    PASS  drc          3 of 3 items passed, 432 s
    PASS  ir           2 of 2 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 725 s
    PASS  clocks       21 of 21 items passed, 1937 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=38206 die_area_um2=10229 core_area_um2=10048 cell_area_um2=6856.6
             wire_length_um=3.3097e+05 power_mw=18.383 period_ns=0.94118 setup_slack_ns=0.010923
             hold_slack_ns=0.007499 ...
    SIGNOFF PASS acq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

S6, ``signoff run signoff/aladfar_acq.toml --release``, on the top of T16.
It was stopped after its drc and ir checks, since the drc failure settled
its verdict (record ``S6_T17_top_grid_slivers.rst``)::

    PASS  slack        60 of 60 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 822 s
    FAIL  drc          3 of 4 items passed, 1198 s
          fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite
          sides : 11nm' at (469.20, 49.98) in aladfar_acq, (297.62, 49.98) in aladfar_acq;
          stock blocks have none
    PASS  ir           2 of 2 items passed, 2438 s

Q10, on the top of T17 (commit cf61a6c) in the project's build with the
partition of P12: ``--only drc``, and the top's figures for the record
(``--only lock,design,size,bench,placement,slack,power,electrical --record``
and ``--only routing --record``). The power figure of that run, 39.4 mW,
counts the partitions by their Liberty views, because the build's partition
GDS is not the one that S5 judged, so the recorded power stays that of Q9::

    PASS  drc          3 of 3 items passed, 950 s
    PASS  electrical   19 of 19 items passed, 392 s
    PASS  slack        60 of 60 items passed, 392 s
    figures: ... cell_area_um2=4727.2 ... setup_slack_ns=0.036498 hold_slack_ns=0.009619
    PASS  routing      6 of 6 items passed, 344 s
    figures: wire_length_um=6.853e+05

S7, ``signoff run signoff/aladfar_acq.toml --release`` on the top of T17,
in the release clone at commit 3cd0aed with the partition of S5::

    PASS  mutants      2 of 2 items passed, 794 s
    PASS  drc          3 of 3 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 3010 s
    PASS  clocks       15 of 15 items passed, 3419 s
    FAIL  sdc          45 of 46 items passed, 3428 s
          fail output_delay/scan_shift: m_axis_tdata[0], m_axis_tdata[10], m_axis_tdata[11]
          and 1061 more: [0.633, 4.633] ns against the mean clock arrival at SS (min at most 0,
          max at least 4)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=19428 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4727.2 wire_length_um=6.853e+05 power_mw=186.45
             period_ns=0.94118 setup_slack_ns=0.036498 hold_slack_ns=0.009619 timed_endpoints=55786
             exceptions=16 excepted_endpoints=104 max_delays_ns=2.8235
    SIGNOFF FAIL aladfar_acq (not signed off): 29 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults

The failing budgets are the functional outputs in scan shift, which the
mode counted from the ``scan_clk`` pin (commit 706c2f2). The sign-off
reads every budget against the mean register arrival, 633 ps after the
pin at SS, so the minimum delay outside came out 0.633 ns. The early runs
had passed it, since with ideal clocks the mean arrival is the pin. Commit
19cb5d7 counts them from the mean arrival again.

H1, ``make handoff-checks`` in the release clone after S7::

    RESULT liberty acq_port SS PASS 16 arcs, 0 outside tolerance, largest difference 6.1 ps
    RESULT liberty aladfar_acq SS FAIL 20 arcs, 5 outside tolerance, largest difference 28.0 ps
    RESULT liberty aladfar_acq TT FAIL 20 arcs, 6 outside tolerance, largest difference 24.5 ps
    RESULT liberty aladfar_acq FF FAIL 20 arcs, 7 outside tolerance, largest difference 22.8 ps

The LEF against GDS and the SDC read-back passed at both levels, and each
refusal failed as it must.

Q11, ``--only sdc`` on the top of T17 with the shift-mode output budgets
back on the mean arrival (commit 19cb5d7), in the project's build. It was
stopped after 62 minutes in its timing audit, before it gave a verdict, to
land the session. The sdc item that failed in S7 is therefore not yet
judged on 19cb5d7.

9 Runs after release 1.0
========================

S8 ran through ``make release`` in a clean clone of commit 8fe4370, which
built both levels first. ``signoff run signoff/acq_port.toml --release``::

    PASS  slack        51 of 51 items passed, 478 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  ir           2 of 2 items passed, 2189 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  constrained  26 of 26 items passed, 8790 s
    PASS  clocks       21 of 21 items passed, 8791 s
    PASS  sdc          32 of 32 items passed, 8793 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=38206 die_area_um2=10229
             core_area_um2=10048 cell_area_um2=6856.6 wire_length_um=3.3097e+05 power_mw=18.383
             period_ns=0.94118 setup_slack_ns=0.010923 hold_slack_ns=0.007499 ...
    SIGNOFF PASS acq_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check found no locked files beside the clone and was not
applicable. Q14, ``--only lock`` at both levels in the same clone at
commit 0508138 once the locked files were reachable::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL acq_port (not signed off): 1 passed; ...
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL aladfar_acq (not signed off): 1 passed; ...

Q12, ``--only parasitics`` on the top of T17 in the project's build, gave
the sign-off's SPEF against which the new view extraction was compared
(record ``H1_H2_top_view_extraction.rst``). Q13, ``--only sdc`` on the
top at commit 0508138 in the project's build, was stopped after 65 minutes
in its timing audit, before a verdict, to leave the cores to S9.

H3, ``make handoff-checks`` in the release clone at commit 0508138::

    RESULT liberty acq_port SS PASS 16 arcs, 0 outside tolerance, largest difference 6.1 ps
    RESULT liberty acq_port TT PASS 16 arcs, 0 outside tolerance, largest difference 3.5 ps
    RESULT liberty acq_port FF PASS 16 arcs, 0 outside tolerance, largest difference 2.9 ps
    RESULT liberty aladfar_acq SS PASS 20 arcs, 0 outside tolerance, largest difference 13.5 ps
    RESULT liberty aladfar_acq TT PASS 20 arcs, 0 outside tolerance, largest difference 9.7 ps
    RESULT liberty aladfar_acq FF PASS 20 arcs, 0 outside tolerance, largest difference 7.4 ps

The LEF against GDS and the SDC read-back passed at both levels, and each
refusal failed as it must.

S9, ``signoff run signoff/aladfar_acq.toml --release`` on the top of T17
in the same clone at commit 0508138, after S8, in 3 hours 22 minutes::

    PASS  bench        32 of 32 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  rtl          7 of 7 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 2163 s
    PASS  power        20 of 20 items passed, 2319 s
    PASS  crossings    8 of 8 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 2888 s
    PASS  macros       11 of 11 items passed, 3284 s
    PASS  electrical   19 of 19 items passed, 3515 s
    PASS  slack        60 of 60 items passed, 3517 s
    PASS  ir           2 of 2 items passed, 3833 s
    PASS  drc          3 of 3 items passed, 4623 s
    PASS  exceptions   3 of 3 items passed, 11209 s
    PASS  clocks       15 of 15 items passed, 11210 s
    PASS  constrained  26 of 26 items passed, 11213 s
    PASS  sdc          46 of 46 items passed, 11231 s
    PASS  routing      6 of 6 items passed, 12039 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=19428 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4727.2 wire_length_um=6.853e+05 power_mw=186.45
             period_ns=0.94118 setup_slack_ns=0.036498 hold_slack_ns=0.009619 timed_endpoints=55786
             exceptions=16 excepted_endpoints=104 max_delays_ns=2.8235
    SIGNOFF PASS aladfar_acq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sdc item that failed in S7, the functional outputs' budgets in scan
shift, passes with the budgets on the mean arrival (commit 19cb5d7).

10 Runs of release 1.1 (ECO 1)
==============================

S12, ``signoff run signoff/aladfar_acq_eco1.toml --record`` on the ECO's
layout X8 in the project's build at commit 3d9b9d2. It was stopped during
its timing audits (sdc, constrained, exceptions, clocks, routing and the
record had not ended), so it gave no verdict line and wrote no record::

    PASS  lock, size, structure, equiv (6 of 6), bench (32 of 32), design,
          placement, crossings, coverage, gatesim (24 of 24), rtl (7 of 7),
          frozen (10 of 10), grid, mutants, electrical, corners,
          slack (60 of 60), macros
    FAIL  lvs          6 of 7 items passed, 2594 s
          fail shorts: 131 shorts: _05782_ to eco1_n1190 to eco1_n1314 to
          eco1_n1384, _11646_ to net20130, _02619_ to net20656, ...
    FAIL  parasitics   0 of 3 items passed, 2606 s
          fail SS: 262 of 41518 loaded nets have no or partial parasitics
          (unrouted or open?): clknet_leaf_102__06706_, ...
    ERROR power        the parasitics do not fit the layout
          (net u_state_engine.due_ticks\[4\]$_SDFFE_PP0P_ not found)
    ERROR ir           (the same)
    FAIL  drc          3 of 12 items passed, 5191 s
          fail rule/M4.S.2: 178 of 'Min. horizontal spacing between M4 : 40nm'
          at (355.88, 36.35) in aladfar_acq, ...
    note: frozen: clock_tree: frozen.except allows 116 changes
    note: frozen: placement: frozen.except allows 594 changes

Q20, ``--only equiv`` on X8, before S12::

    PASS  equiv        6 of 6 items passed, 92 s

S10, the partition's whole run in the project's build, stopped during its
timing audits after::

    ERROR rtl          0 of 1 items passed, 1312 s
          error run: read_slang: yosys exited with -9: no output
    PASS  lock, placement, size, structure, design, grid, equiv, crossings,
          lvs, electrical, parasitics, slack (51 of 51), corners,
          bench (18 of 18), coverage, routing, drc, gatesim (24 of 24),
          power, ir, mutants

and Q21, ``--only rtl`` on the same partition::

    PASS  rtl          6 of 6 items passed, 1011 s

Q23, ``--only lvs,parasitics,power,ir,slack,routing,frozen,goals`` on X10
(``-D top_build``) at commit 93577b2, stopped before ir, routing and goals
ended. Each FAIL below is only the sign-off's demand to remove the pending
row of an item that now passes::

    PASS  frozen       10 of 10 items passed, 598 s
    FAIL  power        20 of 21 items passed, 1197 s
          fail pending/*: nothing fails under the pending row aladfar_acq_eco1:power: remove the row
    FAIL  lvs          7 of 8 items passed, 2124 s
          fail pending/*: nothing fails under the pending row aladfar_acq_eco1:lvs: remove the row
    FAIL  parasitics   3 of 4 items passed, 2364 s
          fail pending/*: nothing fails under the pending row aladfar_acq_eco1:parasitics: remove the row
    PASS  slack        60 of 60 items passed, 2366 s

The rows of lvs, parasitics and power are removed since.

S13, ``signoff run signoff/aladfar_acq_eco1.toml --record -D
top_build=build/eco1x10/flow_top`` on X10 in the project's build at commit
6d1bd93. It was stopped when the machine was restarted, during its timing
audits, before ir, routing, macros, goals and the record had ended, so it
gave no verdict line and wrote no record; its folder went with the
machine. The checks that had ended, as its log read then::

    PASS  lock, size, structure, design, equiv, bench, placement,
          crossings, coverage, gatesim, rtl, frozen, parasitics,
          electrical, slack (60 of 60), corners, mutants, power (20 of 20),
          grid, lvs (7 of 7)
    FAIL  drc          every rule item passed; the one failed item:
          fail pending/*: nothing fails under the pending row aladfar_acq_eco1:drc: remove the row

Its mutants check passed with two of the ECO's mutants surviving (a
constant bit of the overdue tick compare, ``state_engine.sv`` line 317, and
the reset term of the overdue sample held at 1, line 289, in the patched
source), and the proofs of the survivors were killed for memory. The drc
row of ``signoff/pending`` is removed since, and so is the ir row, which no
run has yet judged on X10, so that the next whole run judges it.

S14, ``signoff run signoff/aladfar_acq_eco1.toml --record`` on X10 in the
project's build at commit 86d8516, on a new machine with 47 GB of memory
and an empty build. After 21 minutes the kernel's out-of-memory killer
stopped the sign-off's own process (16 GB) while a proof of its mutants'
survivors held 23 GB; it had passed lock, size, structure, equiv, design,
bench, crossings, coverage, rtl, frozen, gatesim and placement, and gave no
verdict::

    bash: line 1: 11057 Killed                  signoff run signoff/aladfar_acq_eco1.toml --record

S15, the same command again at commit 86d8516, with every process that the
sign-off starts given a higher out-of-memory score than the sign-off's own
process, so that the kernel stops a tool and not the run. Two of the
mutants' proofs were then stopped for memory, as the mutants check notes;
the run took 2 h 5 min::

    PASS  lock, size, structure, equiv, bench, placement, crossings, design,
          coverage, rtl, frozen, gatesim, grid, power (20 of 20), lvs (7 of 7),
          macros, parasitics, electrical, corners, slack (60 of 60),
          mutants, drc (3 of 3), ir (2 of 2), exceptions, clocks,
          constrained, sdc (46 of 46), routing (6 of 6)
    FAIL  levels       0 of 1 items passed, 0 s
            fail acq_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 4443 (at most 3283)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL aladfar_acq_eco1 (not signed off): 28 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults, record
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=20434 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4882.6 wire_length_um=7.0918e+05 power_mw=39.842
             period_ns=0.94118 setup_slack_ns=0.036498 hold_slack_ns=0.007957 timed_endpoints=56134
             exceptions=16 excepted_endpoints=104 max_delays_ns=2.8235

The levels check fails because the build was empty on the new machine and
the partition's own run had not yet judged its GDS there; ``make signoff``
runs the partition first. For the same reason the top's power and drop
counted the partitions only by their Liberty views (the power check's note:
"the power of acq_port, fakeram_256x128 is only what Liberty and
power.macro_mw state"), so S15's power of 39.8 mW and drop of 0.92% are not
those of the whole block. The goals check fails on the rerouted nets,
which stand in ``signoff/pending``.

Other items of S15: mutants 86.7% of 30 and 80% of 20 in control logic, the
same eight survivors as S13; coverage 98.6% of lines and 96.6% of branches;
the twelve bench runs 41.2 s together (``rtl_simulation_s``); [frozen] 0
changes to ports, pins, pin order, outline, clock tree, placement and M8,
V8 and M9 outside the listed exceptions; 0 drc violations; 34,759 placed
cells at 64.0%.

S16, ``signoff run signoff/acq_port.toml --release`` on the partition in the
project's build at commit 86d8516 (with S15's record and this file's
changes not yet committed), after S15, alone on the machine; 56 minutes::

    PASS  lock, placement, size, structure, grid, crossings, design, lvs,
          equiv, parasitics, electrical, slack (51 of 51), corners,
          coverage, bench (18 of 18), rtl (6 of 6), drc, routing,
          gatesim (24 of 24), power, ir, mutants, constrained, clocks,
          exceptions, sdc (32 of 32), goals, record (17 of 17)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=38206 die_area_um2=10229
             core_area_um2=10048 cell_area_um2=6856.6 wire_length_um=3.3097e+05 power_mw=18.383
             period_ns=0.94118 setup_slack_ns=0.010923 hold_slack_ns=0.007499 timed_endpoints=38781
             exceptions=34 excepted_endpoints=2888 max_delays_ns=0.94118
    SIGNOFF PASS acq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal those of S8 (release 1.0.1) in every digit shown.

Q24, ``signoff run signoff/aladfar_acq_eco1.toml --only power,ir,levels
--record --out build/signoff/q24_eco1`` after S16, in the same build and
at the same commit; 14 minutes::

    PASS  power        20 of 20 items passed, 237 s
            note: each acq_port counts with the 18.38 mW of its own run
    PASS  ir           2 of 2 items passed, 800 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=186.91
    SIGNOFF PARTIAL aladfar_acq_eco1 (not signed off): 3 passed; not applicable: record; not run: ...

The drop items read 1.268% (8.88 mV at u_port0) on VDD and 1.3386% (9.37 mV
at u_port2) on VSS, at most 2% each. S15's recorded power of 39.8 mW is
replaced by Q24's 186.9 mW in ``runs/signoff.csv``; the other fourteen
figures are S15's.

Q25, ``signoff run signoff/aladfar_acq_eco1.toml --only
frozen,goals,equiv,rtl,structure,size -v --out build/signoff/q25_eco1`` on
layout X11 in the project's build (working tree after 114c322, committed
as e4bca54)::

    PASS  size, structure, equiv (6 of 6), frozen (10 of 10), rtl (7 of 7)
    ERROR goals        5 of 8 items passed, 0 s
            pass cells_added: 1516 (at most 2251)
            pass cells_removed: 590 (at most 897)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass nets_rerouted: 3081 (at most 3283)
    SIGNOFF FAIL aladfar_acq_eco1 (not signed off): 5 passed; failed: goals; ...

The three goals in error are the bench's period and seed latency and the
die area, which the checks left out by ``--only`` measure.

Q26, ``signoff run signoff/aladfar_acq_eco1.toml --only
placement,routing,slack,power,drc,lvs --record -v --out
build/signoff/q26_eco1`` on X11 at commit e4bca54, with S16's partition
run in the build; 25 minutes::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  slack        60 of 60 items passed, 918 s
    PASS  power        20 of 20 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 1486 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL aladfar_acq_eco1 (not signed off): 6 passed; not applicable: record; ...

Setup is +26.7 ps at SS (``scan_port[2]`` to ``rec_hi[26]``, a path of the
ECO's overdue sample) and hold +9.8 ps at FF; the whole block draws
186.8 mW; 34,250 cells are placed (4,835.7 um2) and the wires are
693,829 um long. Q26 renewed these figures in ``runs/signoff.csv``.

Release 1.1: ``make release`` in a clean clone of commit 26051c0, with the
lock beside it and nothing else running, from 08:00 to 10:59 (L5 9
minutes, S17 49 minutes, S18 1 h 54 min, R10 and H6 6 minutes).

S17, ``signoff run signoff/acq_port.toml --release``::

    PASS  lock, placement, size, structure, grid, crossings, design, lvs,
          equiv, parasitics, electrical, slack, corners, coverage, bench,
          rtl, drc, routing, gatesim, power, ir, mutants, constrained,
          clocks, exceptions, sdc, goals, record (17 of 17)
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=38206 die_area_um2=10229
             core_area_um2=10048 cell_area_um2=6856.6 wire_length_um=3.3097e+05 power_mw=18.383
             period_ns=0.94118 setup_slack_ns=0.010923 hold_slack_ns=0.007499 timed_endpoints=38781
             exceptions=34 excepted_endpoints=2888 max_delays_ns=0.94118
    SIGNOFF PASS acq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

S18, ``signoff run signoff/aladfar_acq_eco1.toml --release`` after S17::

    PASS  lock (1 of 1), size, structure, equiv (6 of 6), bench (32 of 32),
          crossings, design, coverage, gatesim (24 of 24), frozen (10 of 10),
          rtl (7 of 7), power, placement, lvs, grid, mutants, parasitics,
          electrical, corners, slack (60 of 60), drc, ir, macros, exceptions,
          clocks, constrained, sdc (46 of 46), routing, levels, goals (8 of 8),
          record (17 of 17)
            pass all: 90 % (at least 85), 27 of 30 caught
            pass control: 80 % (at least 70), 16 of 20 caught
            pass nets_rerouted: 3081 (at most 3283)
            pass drop/VSS: 1.3384 % (at most 2), 9.37 mV at u_port2
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=20434 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4835.7 wire_length_um=6.9383e+05 power_mw=186.77
             period_ns=0.94118 setup_slack_ns=0.026657 hold_slack_ns=0.009826 timed_endpoints=56134
             exceptions=16 excepted_endpoints=104 max_delays_ns=2.8235
    SIGNOFF PASS aladfar_acq_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The bench's twelve runs took 32.6 s together (``rtl_simulation_s``). The
mutants check notes that the survivors' proofs were stopped for memory
(yosys exited with -9), and names the seven survivors. R10 (``make
eco1-own``) printed CHECK PASS for every own check and its refusal,
``eco1_faults`` and ``eco1_faults_refuses`` among them, and H6 (``make
handoff-checks``) 17 rows with none failed and none not run.

11 Runs of release 1.2 (ECO 2)
==============================

Q27, ``signoff run signoff/aladfar_acq_eco2.toml --only frozen,goals,equiv
--out build/signoff/q27`` on trial X12b in the project's build (working tree
before da4bfae), 4 minutes::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  frozen       10 of 10 items passed, 165 s
            note: placement: frozen.except allows 8 changes
    FAIL  goals        4 of 8 items passed, 0 s
            fail nets_rerouted: 51 (at most 42)
    SIGNOFF FAIL aladfar_acq_eco2 (not signed off): 2 passed; failed: goals; ...

Q28, ``signoff run signoff/aladfar_acq_eco2.toml --only
frozen,goals,equiv,routing,antenna,drc,lvs,slack --out build/signoff/q28``
on X12 (trial X12c) in the project's build (working tree committed as
da4bfae), 38 minutes::

    PASS  equiv        6 of 6 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       10 of 10 items passed, 250 s
    PASS  slack        60 of 60 items passed, 960 s
    PASS  lvs          7 of 7 items passed, 1217 s
    PASS  routing      6 of 6 items passed, 1934 s
    PASS  drc          3 of 3 items passed, 2243 s
    ERROR goals        5 of 8 items passed, 0 s
            pass cells_added: 1 (at most 2)
            pass cells_removed: 8 (at most 12)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass nets_rerouted: 32 (at most 42)
    figures: wire_length_um=6.9372e+05 period_ns=0.94118 setup_slack_ns=0.026634 hold_slack_ns=0.009826
    SIGNOFF FAIL aladfar_acq_eco2 (not signed off): 6 passed; failed: goals; ...

In both, the goals in error are the bench's period and seed latency and
the die area, which the checks left out by ``--only`` measure.

Q29, ``signoff run signoff/aladfar_acq_eco2.toml --only
size,placement,routing,slack,power,exceptions,constrained --record --out
build/signoff/q29`` on X12 in the project's build at commit aabd7ea, beside
the release run; 2 h 8 min, most of it the timing audits of exceptions and
constrained, which the routing check waited for::

    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  slack        60 of 60 items passed, 898 s
    PASS  power        20 of 20 items passed, 1035 s
    PASS  exceptions   3 of 3 items passed, 6877 s
    PASS  constrained  26 of 26 items passed, 6877 s
    PASS  routing      6 of 6 items passed, 7351 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=20765 die_area_um2=1.4742e+05 core_area_um2=1.4445e+05 cell_area_um2=4834.8
             wire_length_um=6.9372e+05 power_mw=39.705 period_ns=0.94118 setup_slack_ns=0.026634
             hold_slack_ns=0.009826 timed_endpoints=56134 exceptions=16 ...

The project's build held no run of the partition, so its power left the
partitions out (39.7 mW). Q30 (``--only lock,design,bench,coverage
--record``) passed its four checks and wrote bench_acq_period=800 and
bench_seed_latency=752; the bench's runs took 44 s beside the other runs.
Q31 (``--only power --record``) ran with S19's partition run copied into the
build and still gave 39.7 mW, because the partition's GDS of the build
differed from S19's in its time stamps. Q32 ran with S19's GDS copied too
(the two GDS have the same records but for their time stamps)::

    PASS  power        20 of 20 items passed, 321 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=186.77

Release 1.2: ``make release`` in a clean clone of commit aabd7ea, with the
lock beside it, started at 22:03; Q29 to Q32 ran beside it in the project's
build. L6 (``make layouts``, 17 minutes) gave the same DEFs of the
partition, the released top, the top after ECO 1 and after ECO 2, the same
change logs and synthesized netlist as the project's build.

S19, ``signoff run signoff/acq_port.toml --release``, 64 minutes::

    PASS  lock, placement, size, structure, grid, equiv, crossings, design,
          lvs, parasitics, electrical, slack (51 of 51), corners, bench,
          coverage, drc, routing, rtl, gatesim (24 of 24), power, ir,
          mutants, constrained, clocks, exceptions, sdc, goals, record (17 of 17)
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=38206 die_area_um2=10229
             core_area_um2=10048 cell_area_um2=6856.6 wire_length_um=3.3097e+05 power_mw=18.383
             period_ns=0.94118 setup_slack_ns=0.010923 hold_slack_ns=0.007499 timed_endpoints=38781
             exceptions=34 excepted_endpoints=2888 max_delays_ns=0.94118
    SIGNOFF PASS acq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

S20, ``signoff run signoff/aladfar_acq_eco2.toml --release`` after S19, in
the clone moved on to 56c3054, 1 h 46 min::

    PASS  lock (1 of 1), size, structure, equiv (6 of 6), design, bench (32 of 32),
          coverage, placement, gatesim (24 of 24), rtl (7 of 7), frozen (10 of 10),
          power, crossings, lvs, parasitics, electrical, corners, slack (60 of 60),
          grid, mutants, drc, ir, macros, exceptions, clocks, constrained,
          sdc (46 of 46), routing, levels, goals (8 of 8), record (17 of 17)
            pass all: 90 % (at least 85), 27 of 30 caught
            pass control: 80 % (at least 70), 16 of 20 caught
            pass drop/VSS: 1.3384 % (at most 2), 9.37 mV at u_port2
            pass cells_added: 1 (at most 2)
            pass cells_removed: 8 (at most 12)
            pass nets_rerouted: 32 (at most 42)
            pass power_mw 186.77, recorded as 186.77 (within 3.74)
    figures: bench_acq_period=800 bench_seed_latency=752 synth_cells=20765 die_area_um2=1.4742e+05
             core_area_um2=1.4445e+05 cell_area_um2=4834.8 wire_length_um=6.9372e+05 power_mw=186.77
             period_ns=0.94118 setup_slack_ns=0.026634 hold_slack_ns=0.009826 timed_endpoints=56134
             exceptions=16 excepted_endpoints=104 max_delays_ns=2.8235
    SIGNOFF PASS aladfar_acq_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The bench's twelve runs took 33.4 s together (``rtl_simulation_s``), and
34,243 cells are placed at the top. The mutants check notes that the
survivors' proofs were stopped for memory (yosys exited with -9), and names
the same seven survivors as S18. R11 (``make eco2-own``) printed CHECK PASS
for every own check and its refusal, ``eco2_faults`` and
``eco2_faults_refuses`` among them, and H7 (``make handoff-checks``) 17 rows
with none failed and none not run.
