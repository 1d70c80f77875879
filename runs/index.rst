.. ============================================================================
.. index.rst : table of the layout runs
.. ============================================================================

=======================
Aladfar-ACQ layout runs
=======================

1 Runs
======

Each run that decided something is listed in the following table, with its
record. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
3% setup uncertainty at 941.18 ps, with ideal clocks before the clock tree
and propagated ones after it. Hold is the worst hold slack in ps at SS or FF,
overflow is global-route overflow and the DRC count is the router's, where
the run reached them. Area is the standard-cell area without fill and taps,
where the run reported it.

===== ============ ========= ============ ========= ============ ======= ======== =========== ==========
Run   Level        Commit    Stage        WNS (ps)  TNS (ns)     Hold    Overflow DRC count   Area (um2)
===== ============ ========= ============ ========= ============ ======= ======== =========== ==========
P1    acq_port     03f732a   placement    -122.4    -196.9
P2    acq_port     f398ad8   placement    -118.0    -192.1                                    6,320
T1    aladfar_acq  03f732a   global route +25.1     0                    220
T2    aladfar_acq  048b542   global route -134.5    -50.1                252
P3    acq_port     ed07f31   placement    -17.2     -1.8
T3    aladfar_acq  b864081   global route +62.3     0                    173
P4    acq_port     80388f2   placement    -22.2     -4.7                                      6,363
T4    aladfar_acq  80388f2   global route +61.6     0                    127
T5    aladfar_acq  0cdc262   global route +11.1     0                    66
T6    aladfar_acq  0cdc262   routed       +8.6      0            +12.7            0           5,084
P5    acq_port     0cdc262   routed       -16.6     -0.43        +10.0   0        0           7,004
P6    acq_port     a0ff754   routed       -24.5     -0.10        +10.8   0        0           6,978
T7    aladfar_acq  a0ff754   routed       +27.5     0            +15.8            0
P7    acq_port     e008248   routed       +2.4      0            +10.5   0        0           6,932
T8    aladfar_acq  90746f9   routed       +45.1     0            +10.5            0
T9    aladfar_acq  e118f27   routed       +31.5     0            +8.6             0
T10   aladfar_acq  535ef63   routed       +12.6     0            +8.4             0
T11   aladfar_acq  000d7e6*  routed       +28.3     0            +6.9             0
T12   aladfar_acq  b8c82da*  routed       +31.3     0            +7.2             0
T13   aladfar_acq  b8c82da   routed       +29.9     0            +2.8             0
P9    acq_port     62deeed   routed       -15.9     -1.39        +11.2   0        0
P10   acq_port     68d63cf   routed       -4.3      -0.03        +9.8    0        0
T14   aladfar_acq  48fe8e5   routed       +23.0     0            +7.3             0
P11   acq_port     ac13f0d   routed       +6.0      0            +9.8    0        0
T15   aladfar_acq  ac13f0d   routed       +11.5     0            +9.7             0
P8    acq_port     3dc9364   routed       +2.4      0            +10.5   0        0           6,802
P12   acq_port     610b694   routed       +8.8      0            +8.5    0        0           6,857
T16   aladfar_acq  610b694   routed       +30.4     0            +7.0             0           4,716
T17   aladfar_acq  cf61a6c   routed       +36.3     0            +9.7             0           4,727
X1    aladfar_acq  (none)    ECO routed   -705.8    \-           +10.9            0
X2    aladfar_acq  (none)    ECO placed   -60.0     -7.4         +10.3            7,019
X3    aladfar_acq  (none)    ECO routed   +36.3     0            +8.5             0
X4    aladfar_acq  cf72354   ECO routed   +36.3     0            +11.1            0
X5    aladfar_acq  cf72354   ECO routed   +36.3     0            +11.1            0
X6    aladfar_acq  44696aa   ECO routed   +13.3     0            +8.6             0
X7    aladfar_acq  44696aa   ECO routed   +36.3     0            +8.0             0
X8    aladfar_acq  3d9b9d2   ECO routed   +13.2     0            +4.6             0 (1,725)   4,883
X9    aladfar_acq  3d9b9d2+  ECO routed   +13.2     0            +4.6             0 (1,725)   4,883
X10   aladfar_acq  93577b2   ECO routed   +16.6     0            +7.8             0 (0)
X11a  aladfar_acq  114c322+  ECO routed   +32.9     0            +8.5             0 (0)
X11b  aladfar_acq  114c322+  ECO routed   +17.8     0            +6.8             0 (0)
X11c  aladfar_acq  114c322+  ECO routed   +23.7     0            +9.4             0 (0)
X11d  aladfar_acq  114c322+  ECO routed   +36.3     0            +8.8             0 (0)
X11e  aladfar_acq  114c322+  ECO routed   +10.7     0            +9.2             0 (0)
X11   aladfar_acq  114c322+  ECO routed   +9.7      0            +9.9             0 (0)
X12a  aladfar_acq  (none)    ECO routed   +10.1     0            +9.9             0 (0)
X12b  aladfar_acq  (none)    ECO routed   +10.0     0            +9.9             0 (0)
X12   aladfar_acq  da4bfae   ECO routed   +9.7      0            +9.9             0 (0)
===== ============ ========= ============ ========= ============ ======= ======== =========== ==========

X1 to X9 are the ECO's stage on the routed top of T17 (record
``X1_X8_eco1.rst``), with slack in the stage's own extraction. Runs without
a commit ran on a working tree between commits; X4 and X5 ran at the
commit named with the patch of the next commits' RTL. The router reported
no violation at the end of X8 and X9, but its check of the whole block on
the saved database found 1,725 (in brackets). X9 is X8 with the new
registers' names escaped (``+``: working tree). X10 adds the check of the
whole block after the route, whose first round found the 1,725 and whose
second found none. The area of X8 is the
placed cell area of ``make cell-classes`` on it. X11a to X11e are the
trials of record ``X11_eco1_spread.rst`` on the working tree after
``114c322``, and X11 (trial X11f) is the layout that the next commit
builds. Each routed clean, with no violation in the check of the whole
block. X12a and X12b are the trials of record ``X12_eco2.rst`` on ECO 1's
layout X11, on working trees before ``da4bfae``, and X12 (trial
X12c) is the layout of that commit; each routed with no violation in the
check of the whole block.

T11 to T13 are recorded in ``T11_T13_top_grid_and_cells.rst``. The commit
marked * holds the run's grid and constraints, but T11 ran without the
repair-scope setting and with the earlier shift constraints, and T12 with
the SRAM clocks one level above the leaf (``SRAM_CLOCK_LEVELS=1``).

T6 to T10 and P5 to P7 are timed on the routed tree and extracted wires, and
their hold column is the fast corner (FF). P6 and T7 are the rebuild after
the test clock mux was made of named cells (record ``P6_T7_test_mux.rst``).

The whole sign-off runs and the project's own checks on the routed
layouts are listed in the following table.

=== =========== ======== ========================================== ================== ==================================
Run Level       Commit   Command                                    Verdict            Record
=== =========== ======== ========================================== ================== ==================================
S1  acq_port    3ae041d  ``signoff run signoff/acq_port.toml``      SIGNOFF PASS       ``signoff_excerpts.rst``
S2  aladfar_acq 5dc9ccb  ``signoff run signoff/aladfar_acq.toml``   SIGNOFF FAIL (ir)  ``signoff_excerpts.rst``
Q1  aladfar_acq 000d7e6* ``--only power,ir,grid,routing`` on T11    ir 1.42% PASS      ``T11_T13_top_grid_and_cells.rst``
Q2  aladfar_acq b8c82da  ``--only constrained,sdc,slack`` on T13    PASS               ``T11_T13_top_grid_and_cells.rst``
Q3  aladfar_acq 62deeed  ``--only mutants``                         27 of 30, PASS     ``signoff_excerpts.rst``
Q4  acq_port    68d63cf  ``--only slack,electrical`` on P10         slack -1.4 ps      ``P9_P10_filter_fix.rst``
Q5  acq_port    ac13f0d  ``--only slack,electrical,clocks`` on P11  slack PASS         ``signoff_excerpts.rst``
Q6  aladfar_acq 4e11b12  ``--only slack,electrical`` on T15         PASS               ``signoff_excerpts.rst``
Q7  acq_port    d1812f9  ``--only slack,electrical,clocks`` on P12  slack PASS         ``P12_T16_port_clock_rebuild.rst``
Q8  aladfar_acq 706c2f2  ``--only slack,electrical`` on T16         PASS               ``P12_T16_port_clock_rebuild.rst``
S3  acq_port    706c2f2+ ``make signoff SIGNOFF_FLAGS=--record``    SIGNOFF PASS       ``signoff_excerpts.rst``
Q9  aladfar_acq f6aa6bf  ``--only ... --record`` beside S3          PARTIAL, all PASS  ``signoff_excerpts.rst``
S5  acq_port    c2cc7c4  ``make release``                           SIGNOFF PASS       ``signoff_excerpts.rst``
S6  aladfar_acq c2cc7c4  ``make release``, stopped after drc        drc FAIL           ``S6_T17_top_grid_slivers.rst``
Q10 aladfar_acq cf61a6c  ``--only drc`` and ``--only ... --record`` PARTIAL, all PASS  ``signoff_excerpts.rst``
S7  aladfar_acq 3cd0aed  ``signoff run ... --release`` after S5     SIGNOFF FAIL (sdc) ``signoff_excerpts.rst``
R4  both        3cd0aed  ``make reports`` on P12 and T17            PASS               design specification, 8.5
F3  both        3cd0aed  ``make flat FLAT_SOURCE=flow`` on T17      PASS               integration notes, 2.2
R5  both        3cd0aed  ``make reports`` in the release clone      PASS               ``doc/reports``
F4  both        3cd0aed  ``make flat`` in the release clone         PASS               ``doc/reports``
H1  both        3cd0aed  ``make handoff-checks``, release clone     Liberty of the top ``doc/release_notes.rst``
Q11 aladfar_acq 19cb5d7  ``--only sdc`` on T17                      stopped, no result ``signoff_excerpts.rst``
F5  both        19cb5d7  ``make flat FLAT_SOURCE=flow`` on T17      PASS               ``doc/release_notes.rst``
R1  both        cd29eca  ``make reports``                           port skew missed   ``doc/reports``
F1  both        8e0b6c8  ``make flat``                              two listed misses  ``doc/reports``
R2  both        706c2f2  ``make reports``                           PASS               ``P12_T16_port_clock_rebuild.rst``
F2  both        706c2f2  ``make flat FLAT_SOURCE=flow``             PASS               ``P12_T16_port_clock_rebuild.rst``
R3  both        865087f  ``make cell-classes``                      PASS               design specification, 8.5
Q12 aladfar_acq 8fe4370  ``--only parasitics`` on T17               PASS               ``H1_H2_top_view_extraction.rst``
H2  both        4797686  ``make handoff-checks`` on P12 and T17     PASS               ``H1_H2_top_view_extraction.rst``
S8  acq_port    8fe4370  ``make release`` (clean clone)             SIGNOFF PASS       ``signoff_excerpts.rst``
Q13 aladfar_acq 0508138  ``--only sdc`` on T17                      stopped, no result ``signoff_excerpts.rst``
S9  aladfar_acq 0508138  ``signoff run ... --release`` after S8     SIGNOFF PASS       ``signoff_excerpts.rst``
Q14 both        0508138  ``--only lock`` in the release clone       PASS               ``signoff_excerpts.rst``
R6  both        0508138  ``make scan-sim xsim reports``, clone      PASS               ``doc/reports``
F6  both        0508138  ``make flat`` in the release clone         PASS               ``doc/reports``
H3  both        0508138  ``make handoff-checks`` in the clone       PASS               ``signoff_excerpts.rst``
S10 acq_port    980153b  ``signoff run ... --release``, stopped     rtl ERROR (memory) ``signoff_excerpts.rst``
Q15 eco1        cf72354  ``--only frozen`` on X3                    2 items FAIL       ``X1_X8_eco1.rst``
Q16 eco1        cf72354  ``--only ...,equiv`` on X4, stopped        equiv FAIL         ``X1_X8_eco1.rst``
Q17 eco1        cf72354  ``--only ...,equiv`` on X5, stopped        equiv FAIL         ``X1_X8_eco1.rst``
Q18 eco1        44696aa  ``--only ...,equiv`` on X6, stopped        equiv FAIL         ``X1_X8_eco1.rst``
Q19 eco1        44696aa  ``--only equiv,...`` on X7, stopped        equiv FAIL         ``X1_X8_eco1.rst``
Q20 eco1        3d9b9d2  ``--only equiv`` on X8                     PASS               ``X1_X8_eco1.rst``
Q21 acq_port    980153b  ``--only rtl``                             PASS               ``signoff_excerpts.rst``
S11 eco1        3d9b9d2  ``signoff run ... --record``, stopped      bench FAIL         ``signoff_excerpts.rst``
S12 eco1        3d9b9d2  ``--record`` run on X8, stopped            lvs, drc FAIL      ``signoff_excerpts.rst``
R7  aladfar_acq 3d9b9d2  ``make scan-sim eco1-xsim reports`` on X8  PASS               ``signoff_excerpts.rst``
Q22 eco1        3d9b9d2+ ``--only parasitics,power,ir`` on X9       stopped, no result ``signoff_excerpts.rst``
Q23 eco1        93577b2  ``--only lvs,parasitics,...`` on X10       lvs, power PASS    ``signoff_excerpts.rst``
F7  both        3d9b9d2+ ``make flat FLAT_SOURCE=flow`` on X9       extraction stops   ``signoff_excerpts.rst``
S13 eco1        6d1bd93  ``--record`` run on X10, stopped           no verdict         ``signoff_excerpts.rst``
L1  both        6d1bd93  ``make layouts`` in a clean clone          X10 rebuilt equal  ``runs/index.rst``
R8  aladfar_acq 6d1bd93  ``make scan-sim eco1-xsim reports``, X10   PASS               ``doc/reports/eco1``
F8  both        6d1bd93  ``make flat`` on X10                       PASS               ``doc/reports/eco1``
H4  aladfar_acq d688338  ``make handoff-checks`` on X10, stopped    no result          ``runs/index.rst``
L3  both        86d8516  ``make layouts``, project build            built              ``runs/index.rst``
S14 eco1        86d8516  ``--record`` run on X10                    killed (memory)    ``signoff_excerpts.rst``
S15 eco1        86d8516  ``--record`` run on X10                    FAIL levels, goals ``signoff_excerpts.rst``
L4  both        86d8516  ``make layouts`` in a clean clone          equal to L3        ``runs/index.rst``
H5  both        86d8516  ``make handoff-checks`` on X10             PASS               ``doc/reports/eco1``
R9  aladfar_acq 86d8516  ``make eco1-own`` on X10                   PASS               ``runs/index.rst``
S16 acq_port    86d8516  ``signoff run ... --release``              SIGNOFF PASS       ``signoff_excerpts.rst``
Q24 eco1        86d8516  ``--only power,ir,levels --record``        PASS (power)       ``signoff_excerpts.rst``
CI2 both        1ff7529  ``.ci/run``, clean clone, empty HOME       PASS, 25 minutes   README
CI3 both        1ff7529  ``.ci/run``, clean clone, empty HOME       PASS, 30 minutes   README
Q25 eco1        114c322+ ``--only frozen,goals,equiv,rtl,...`` X11  PASS, goals met    ``X11_eco1_spread.rst``
Q26 eco1        e4bca54  ``--only placement,...,drc,lvs --record``  PASS, all six      ``signoff_excerpts.rst``
L5  both        26051c0  ``make layouts`` in the release clone      equal to X11       ``runs/index.rst``
S17 acq_port    26051c0  ``make release``: partition's run          SIGNOFF PASS       ``signoff_excerpts.rst``
S18 eco1        26051c0  ``make release``: ECO's top run            SIGNOFF PASS       ``signoff_excerpts.rst``
R10 aladfar_acq 26051c0  ``make release``: ``eco1-own``             PASS               ``doc/reports/eco1``
H6  both        26051c0  ``make release``: ``handoff-checks``       PASS               ``doc/reports/eco1``
CI4 both        6064248  ``.ci/run``, clean clone, empty HOME       PASS, 35 minutes   README
Q27 eco2        (none)   ``--only frozen,goals,equiv`` on X12b      FAIL goals (nets)  ``X12_eco2.rst``
Q28 eco2        da4bfae  ``--only frozen,goals,...,drc,lvs`` X12    PASS, goals met    ``signoff_excerpts.rst``
Q29 eco2        aabd7ea  ``--only size,...,power,... --record``     PASS, all seven    ``signoff_excerpts.rst``
Q30 eco2        aabd7ea  ``--only lock,design,bench,coverage``      PASS, all four     ``signoff_excerpts.rst``
                         ``--record``
Q31 eco2        aabd7ea  ``--only power --record``, with S19's      PASS, 39.7 mW      ``signoff_excerpts.rst``
                         partition run copied
Q32 eco2        aabd7ea  ``--only power --record``, with S19's      PASS, 186.8 mW     ``signoff_excerpts.rst``
                         partition run and GDS copied
L6  both        aabd7ea  ``make layouts`` in the release clone      equal to X12       ``runs/index.rst``
S19 acq_port    aabd7ea  ``make release``: partition's run          SIGNOFF PASS       ``signoff_excerpts.rst``
S20 eco2        56c3054  ``make release``: top's run after ECO 2    SIGNOFF PASS       ``signoff_excerpts.rst``
R11 aladfar_acq 56c3054  ``make release``: ``eco2-own``             PASS               ``doc/reports/eco2``
H7  both        56c3054  ``make release``: ``handoff-checks``       PASS               ``doc/reports/eco2``
CI5 both        44a3cc0  ``.ci/run``, clean clone, empty HOME       PASS, 44 minutes   README
CI6 both        e775160  ``.ci/run``, clean clone, empty HOME       PASS, 33 minutes   README
CI7 both        47b62cd  ``.ci/run``, clean clone, empty HOME       PASS, 34 minutes   README
=== =========== ======== ========================================== ================== ==================================

R1 reads the flow's routed databases of P7 and T10, F1 the sign-off
netlists and parasitics of S1 and S2. R2 and F2 read the flow's routed
databases of P12 and T16, and R3 counts their cells by class. S3 and Q9
ran in a clean clone of 706c2f2 that was moved on to f6aa6bf during S3
(``+``), with no change to a layout input; they recorded the main figures
in ``runs/signoff.csv``. S5 and S6 ran through ``make release`` in a clean
clone of c2cc7c4. After S6 the clone was moved on to 3cd0aed, which
changes the top's grid and the record and nothing of the partition; the
top was rebuilt there (T17, equal to the project's build of T17), and S7
and the own checks R5, F4 and H1 followed in the same clone, with the
partition of S5. P8 was built on the RTL ahead of the filter fix,
on a branch whose commit is kept; P12 is the same tree on the current RTL.

S8 ran through ``make release`` in a clean clone of 8fe4370, which built
P12 and T17 again (equal to the earlier builds in every committed report).
Once S8 had its verdict, the release was stopped and the clone moved on to
0508138, which changes the top's view scripts and ``signoff/pending`` and
nothing that the layouts or the partition's run read. S9, Q14 and the own
checks R6, F6 and H3 ran there, as ``make release`` runs them after the
partition. Q12 and H2 ran in the project's build on copies of the clone's
layouts.

S10 to S12, Q15 to Q22, R7 and F7 ran in the project's build (``eco1``
stands for the configuration ``aladfar_acq_eco1``). S10 ran on P12, whose
build is byte for byte that of the release clone of S8; its rtl check's
synthesis was killed when the machine ran out of memory, and it was
stopped during its timing audits after every other finished check had
passed. S11 stopped on the bench, whose runs read the released records
from the project's root (commit ``3d9b9d2`` gives each run the copy's
folder). The Q runs on X3 to X7 were stopped once a new layout replaced the
one they read.

S13, L1, R8, F8 and H4 ran while the machine of the project's build was in
use; S13 and H4 were stopped when that machine was restarted, and its build
folders went with it. L1 ran in a clean clone of 6d1bd93, once again after
an out-of-memory stop in the top's views beside S13 (``make`` resumed at
the stage that stopped): its DEFs of the partition, the released top and
the ECO's layout, the ECO's change log and its synthesized netlist equal
those of the project's build byte for byte, and its GDS differ only in
their time stamps. So X10 is rebuilt from committed files. R8 ran the
scan shift, the four-state run and the reports; F8 is the flat timing on
X10 with S13's parasitics of the top and those of the partition's run.

L3 to R9 ran on a new machine (15 cores, 47 GB), whose build started
empty: L3 built both levels and the ECO in 15 minutes, and L4, in a clean
clone of the same commit, gave the same DEFs of the partition, the released
top and the ECO's layout, the same change log, synthesized netlist and LEF
views. S14 and S15 ran before the partition's own run in that build, so
their levels check fails and their power and drop leave the partitions'
own figures out (``signoff_excerpts.rst``). H5 checked the hand-off views
of the partition and the ECO's top, with S15's parasitics of the top and
the flow's extraction of the partition. R9 ran the scan shift, the
four-state run, the reports and flat timing on X10; with no partition run
in the build its flat timing read the flow's extraction of both levels
(setup +17.4 ps at SS, hold +7.8 ps at FF and +2.9 ps in scan shift), and
its clock and layout reports equal those of R8 line for line.

L5 to H6 are release 1.1's ``make release`` in a clean clone of
26051c0, with the lock beside it and nothing else running, 2 h 59 min in
all. L5 gave the same DEFs of the partition, the released top and the
ECO's layout, the same change log and the same synthesized netlist as the
project's build, where X11 was made. S17 and S18 ran with the release bars,
one after the other, and R10 and H6 followed.

Q27 to Q32 ran in the project's build (``eco2`` stands for the
configuration ``aladfar_acq_eco2``). The build held no run of the
partition, so Q29 recorded the top's power without the partitions; Q31
added S19's partition run, which was still not counted, since the build's
partition GDS differed from S19's in its time stamps, and Q32 took S19's
GDS too and recorded 186.8 mW. L6 to H7 are release 1.2's ``make
release`` in a clean clone of aabd7ea, with the lock beside it, 3 h 14 min
in all (L6 17 minutes, S19 64 minutes, S20 1 h 46 min, R11 and H7 7
minutes); Q29 to Q32 ran beside it. L6 gave the same DEFs of the
partition, the released top and the tops after ECO 1 and ECO 2, the same
change logs and the same synthesized netlist as the project's build. Once
S19 had its verdict and Q32 had written the record, the clone was moved on
to 56c3054, which adds the record and changes nothing else that a run
reads; S20, R11 and H7 ran there.

2 Records
=========

- ``P1_partition_first_placement.rst``: the filter's one-cycle paths miss.
- ``P2_partition_width.rst``: the partition widened for a 4:1 top outline.
- ``T1_top_standin.rst``: the top with a stand-in partition; spine regions off.
- ``T2_top_real_partition.rst``: the top with the partition's own abstract.
- ``P3_filter_paths.rst``: the filter's one-cycle paths shortened in the RTL.
- ``T3_top_sram_request.rst``: the SRAM request and return given their own cycles.
- ``P4_T4_outline.rst``: the partition at 77 um and the top at 4:1.
- ``T5_top_channel_mouths.rst``: macro input drivers join the SRAM fence.
- ``T6_top_back_end.rst``: clock tree, routing and GDS of the top.
- ``P5_partition_route.rst``: the partition from placement to GDS.
- ``P6_T7_test_mux.rst``: scan_clk leaked through the mapped test muxes.
- ``P7_T10_second_pass.rst``: the partition's tree and north budgets, the top's
  scan chains, M7 share, SRAM clock buffers and port buffers.
- ``P8_port_clock_skew.rst``: the partition's port clock within 80 ps.
- ``P12_T16_port_clock_rebuild.rst``: the port-clock fix on the current filter,
  shift outputs from the scan_clk pin, flat port skew by domain.
- ``S6_T17_top_grid_slivers.rst``: M7 slivers of the top's grid broke a via rule.
- ``H1_H2_top_view_extraction.rst``: the top's Liberty views on the sign-off's extraction.
- ``X1_X8_eco1.rst``: ECO 1 on the routed top, from the first patch to an
  equivalent netlist.
- ``X11_eco1_spread.rst``: ECO 1's new cells spread and fewer of its nets
  rerouted.
- ``X12_eco2.rst``: ECO 2, the report code of a descriptor that finds its
  queue full, with its layout trials.
- ``signoff_excerpts.rst``: verdict lines of the sign-off runs.
