.. ============================================================================
.. release_notes.rst : contents and open items of the release
.. ============================================================================

================================
Aladfar-ACQ release notes, 1.2
================================

1 Release
=========

Release 1.2 of Aladfar-ACQ is release 1.1 with ECO 2, a functional change
of the top brought into release 1.1's routed top by the same scripted
stage as ECO 1. The partition is unchanged. ECO 2 fixes one fault:

* **A dropped descriptor overtook older reports of its port.** A
  descriptor that found the queue of a port in reset, or of a port taken as
  stopped, full was reported DROP_RESET at once, ahead of the DROP_RESET
  reports of that port's older descriptors, which the interface
  specification (section 6.2) allows only for DROP_FULL. It is now reported
  DROP_FULL, and the DROP_RESET reports of the port come in descriptor
  order (interface specification, section 2).

The change is ``eco/eco2.patch``, which make applies on top of ECO 1's
patch to a copy under ``build/eco2``. In gates it is one bit of the report
code: one OR gate is added and eight cells of ECO 1 are removed, with no
repair and no spread, and the nets that only lose readers keep their wires
(run record *X12: ECO 2, report code of a full queue*). The sign-off
configuration ``signoff/aladfar_acq_eco2.toml`` has the same locked limits,
a [frozen] table on ECO 1's routed DEF and goals on the ECO's figures.

Release 1.2 is commit ``56c3054`` (tag ``release-1.2``), and it is signed
off at both levels. Its sign-off ran with ``make release`` from a clean
clone of commit ``aabd7ea``, with the lock beside it. While the partition's
run went on, the first record of the top after ECO 2 was written in the
project's build (runs Q29 to Q32), and the clone was moved on to
``56c3054``, which adds that record and changes nothing else that a run
reads, before the top's run compared its figures. The verdicts are given
in the following table.

============ ====== ======================================== ==========================================
Level        Run    Command                                  Verdict
============ ====== ======================================== ==========================================
both         L6     ``make layouts`` (17 minutes)            DEFs, change logs and netlist equal to the
                                                             project build's
acq_port     S19    ``signoff run ... --release``            SIGNOFF PASS, 28 checks passed
aladfar_acq  S20    ``signoff run ... --release`` on ECO 2's SIGNOFF PASS, 31 checks passed, the lock,
(ECO 2)             configuration                            [frozen], the ECO's goals and the record
                                                             among them
own checks   R11    scan shift, unknowns, the fault runs of  every check passed
                    both ECOs, clock and layout reports,
                    flat timing
hand-off     H7     ``make handoff-checks``                  LEF, GDS, Liberty and SDC pass at both
                                                             levels
============ ====== ======================================== ==========================================

Release 1.1 (section 6) stays signed off as ECO 2's start, and release
1.0.1 (section 7) as ECO 1's.

2 Test of the fault
===================

``port_stop`` gains an episode that sends six descriptors back to back for
a port held in reset and for a port taken as stopped (verification
document, section 8). It fails on release 1.1 and passes on release 1.2.
``make eco2-faults``, one of the own checks, runs it on both RTLs, and is
refused when ECO 2's RTL stands in for ECO 1's.

3 Results
=========

The main figures of release 1.2 are given against release 1.1's in the
following table. Timing is at SS with 5% OCV and 3% setup uncertainty, hold
at every corner.

=============================== ================== ==================================================
Figure                          Release 1.1 (S18)  Release 1.2 (S20 unless named)
=============================== ================== ==================================================
setup slack, top                +26.7 ps           +26.6 ps; flat +24.2 ps (R11)
hold slack, top                 +9.8 ps            +9.8 ps (FF); flat +8.5 ps and +1.3 ps in scan shift (R11)
static drop, top                1.34%              1.34%
power on the workload           186.8 mW           186.8 mW
synthesized cells, top          20,434             20,765
placed cells, top               34,250             34,243 (1 added by the ECO, 8 removed)
wire length, top                693,829 um         693,722 um
mutants, top                    90% and 80%        90% and 80%
coverage, top                   98.6% and 96.6%    98.6% and 96.6%
bench runs together             32.6 s             33.4 s
=============================== ================== ==================================================

The synthesized cells are those of a fresh synthesis of the whole patched
top, which the sign-off's size check counts. The layout keeps every cell
of ECO 1 but the eight removed ones.

The ECO's own figures against its goals are given in the following table.
The goals were set as half again the patch's estimate before the first
sign-off run (Q27). Both figures are the sign-off's comparison with ECO 1's
routed DEF.

=============== ========== =========== =========== ==========
Figure          Goal       X12b (Q27)  X12 (S20)   Estimate
=============== ========== =========== =========== ==========
cells added     2          1           1           1
cells removed   12         8           8           8
cells moved     0          0           0           0
cells resized   0          0           0           0
nets rerouted   42         51          32          28
=============== ========== =========== =========== ==========

Of X12's 32 nets, 20 have other pins (the new net among them), 8 went with
the removed cells, and 4 have the same pins but other wires (run record
*X12: ECO 2, report code of a full queue*).

4 Open items
============

The items of ``signoff/pending`` are the surviving mutants and the time of
continuous integration. Open without failing a check:

* Seven mutants survive ECO 2's testbench, the same seven as in release
  1.1, with the bars met (90% of 30, 80% of 20 in control logic). One is
  in ECO 1's logic: the reset term of the overdue sample held at 1, which no
  run can see at the pins, since a port in reset has its overdue count
  cleared in every cycle (reasoning and a simulation with a shadow
  register, not a proof). Six are in the partition's adder, multiplier and
  capture logic, an SRAM address register, a clock-gate enable and a
  response register. The sign-off's proofs of the survivors were stopped
  for memory.
* A port released from reset with its clock stopped may be found only from
  its overdue INIT, 4,096 to 6,144 cycles after its grant block, since the
  port side of its request mailbox is not cleared without a clock.
* ``silent_late`` no longer reaches the increment conversion at prior scale
  7, since its R of 16 is raised to 737.
* The 116 flops that ECO 1 added are outside the scan chains (integration
  notes, section 5.2). ECO 2 adds no flop.
* ``port_stop``'s new episode is tuned to the present credit wait, reset
  synchronizer and dispatch time with one to two cycles of margin, and its
  last descriptors accept DROP_FULL or DROP_RESET in order (verification
  document, section 8.2).
* Continuous integration with ECO 2's configuration passed from a clean
  clone of ``44a3cc0`` with an empty HOME in 44 minutes (CI5), and with
  ECO 1's in 25 to 35 minutes, over its 20-minute aim, because of the
  mutants lane (44.5 minutes in CI5, 20 of them in a survivor proof that
  grew to 44 GB before it was stopped).

5 Not run, and estimates
========================

Besides what sections 6.5 and 7.5 list for releases 1.1 and 1.0.1, which
hold for release 1.2 too:

* The wires that ECO 2 keeps on the nets that only lost readers end where
  the removed cells' pins were. The sign-off's extraction, routing, DRC
  and LVS checks read them with the rest of the layout.
* ``port_stop``'s new episode was shifted through the eight scan positions
  only in scratch copies of the testbench, which are not kept.

6 Release 1.1
=============

Release 1.1 (commit ``26051c0``) is signed off at both levels, and its
notes follow unchanged. Its top is the start of ECO 2.

6.1 Release
-----------

Release 1.1 of Aladfar-ACQ is release 1.0.1 with ECO 1, a functional change
of the top brought into release 1.0.1's routed top by a scripted stage.
The partition is unchanged. ECO 1 fixes two faults that release 1.0.1
listed:

* **A stopped port clock held the block.** A port whose clock stopped
  before it took a message held the state engine's single INIT register,
  and with it the dispatch of every port, or held ``s_axis_tready`` low
  after a SET_FILTER. The top now takes such a port as stopped, from a CFG
  whose credit does not return within 48 cycles or from a response that
  stays overdue, and treats it as a port held in reset until its
  ``pN_rst_n``. It dispatches a port only while it holds the port's credit,
  so no INIT waits for a stopped port. The interface specification (section
  2.1) gives what the chip sees and what it must do when the clock returns.
* **Negative variance at a small R.** SET_FILTER raises an R below 737, the
  smallest R for which the filter specification claims positive variances,
  to 737, and queues a CLAMPED report (code 9) with the R that was sent.

The released RTL, testbench and design description stay as they are and
are held by the lock. The change is ``eco/eco1.patch``, which make applies
to a copy under ``build/eco1``. The ECO's stage synthesizes the patched RTL,
copies the changed cones into the released routed database beside their
nets, repairs timing on the new cells only and routes incrementally, with
the partitions, SRAMs, pins, clock tree and the M8 and M9 grid kept
(run records *X1 to X8: ECO 1 on the routed top* and *X11: ECO 1 with
fewer nets rerouted*). Its sign-off
configuration ``signoff/aladfar_acq_eco1.toml`` has the same locked limits,
a [frozen] table on the released DEF and goals on the ECO's figures.

Release 1.1 is commit ``26051c0`` (tag ``release-1.1``), and it is signed
off at both levels. Its sign-off ran with ``make release`` from a clean
clone of that commit, with the lock beside it and nothing else on the
machine, in 2 h 59 min. The verdicts are given in the following table.

============ ====== ======================================== ==========================================
Level        Run    Command                                  Verdict
============ ====== ======================================== ==========================================
both         L5     ``make layouts`` (9 minutes)             DEFs, change log and netlist equal to the
                                                             project build's
acq_port     S17    ``signoff run ... --release``            SIGNOFF PASS, 28 checks passed
aladfar_acq  S18    ``signoff run ... --release`` on the     SIGNOFF PASS, 31 checks passed, the lock,
(ECO 1)             ECO's configuration                      [frozen] and the ECO's goals among them
own checks   R10    scan shift, unknowns, the fault runs on  every check passed
                    both RTLs, clock and layout reports,
                    flat timing
hand-off     H6     ``make handoff-checks``                  LEF, GDS, Liberty and SDC pass at both
                                                             levels
============ ====== ======================================== ==========================================

The layout of the top after ECO 1 is X11, which spreads the new cells
before the incremental route, sizes them before it buffers them, and
reuses old logic inside the splices' cones. The earlier layout X10, judged
in S15, had rerouted 4,443 nets against the goal of 3,283; X11 reroutes
3,081. Release 1.0.1 (section 7) stays signed off as the ECO's start.

6.2 Tests of the two faults
---------------------------

Each fault has a testbench run that fails on release 1.0.1 and passes on
release 1.1 (verification document, section 7). ``port_stop`` stops port
clocks at seven points while the other ports run at the shortest grant, and
checks every other port's seeds and reports, ``s_axis_tready``, the stopped
ports' reports and their recovery. Every port is found stopped once from an
overdue record. ``filter_floor`` sends R of 0, 64, 736,
737 and 262,143 and two malformed SET_FILTERs. On release 1.0.1
``port_stop`` first sees a DROP_FULL where a DROP_RESET is due and then
other ports missing their seeds, and ``filter_floor`` sees a seed computed
with R of 0. ``make eco1-faults``, one of the own checks, runs both on the
released RTL and on the ECO's.

6.3 Results
-----------

The main figures of release 1.1 are given against release 1.0.1's in the
following table. Timing is at SS with 5% OCV and 3% setup uncertainty, hold
at every corner.

=============================== ================== ==================================================
Figure                          Release 1.0.1 (S9) Release 1.1 (S18 unless named)
=============================== ================== ==================================================
setup slack, top                +36.5 ps           +26.7 ps, from ``scan_port`` to ``rec_hi``, a path
                                                   of the ECO's overdue sample; flat +24.2 ps (R10)
hold slack, top                 +9.6 ps            +9.8 ps (FF); flat +8.5 ps, and +1.3 ps in
                                                   scan shift (R10)
static drop, top                1.34%              1.34% on VSS, 1.27% on VDD
power on the workload           186.4 mW           186.8 mW
synthesized cells, top          19,428             20,434
placed cells, top               33,324             34,250 (1,516 added by the ECO, 590 removed)
flops, top                      5,905              6,021 (116 new, outside the scan chains)
wire length, top                685,301 um         693,829 um
mutants, top                    90% and 85%        90% of 30 and 80% of 20 in control logic
coverage, top                   98.4% and 96.0%    98.6% of lines and 96.6% of branches
bench runs together             \-                 32.6 s
=============================== ================== ==================================================

The ECO's own figures against its goals are given in the following table.
The goals were set as half again the estimate of the patch before the
first whole run; the patch of X11 reuses more old logic and estimates
fewer, and the goals stay as set. Both layouts' figures are the sign-off's
comparison with the released DEF.

=============== ========== =========== =========== ============ ============
Figure          Goal       X10 (S15)   X11 (S18)   Estimate,    Estimate,
                                                   first patch  X11's patch
=============== ========== =========== =========== ============ ============
cells added     2,251      2,029       1,516       1,501        1,244
cells removed   897        594         590         598          598
cells moved     0          0           0           0            0
cells resized   0          0           0           0            0
nets rerouted   3,283      4,443       3,081       2,189        1,847
=============== ========== =========== =========== ============ ============

The estimate counts the nets that the patch connects, but not those that
go with the removed cells or whose wires the router moves. Read from the
DEFs of X11's frozen check, these were 648 and 236 of the 3,081 (run
record *X11: ECO 1 with fewer nets rerouted*).

6.4 Open items
--------------

The items of ``signoff/pending`` are the surviving mutants and the time of
continuous integration. Open without failing a check:

* Seven mutants survive the ECO's testbench, with the bars met (90% of 30,
  80% of 20 in control logic). One is in the ECO's logic: the reset term
  of the overdue sample held at 1. A port in reset has its overdue count
  cleared in every cycle, and its records are marked dropped in the first
  such cycle, so no run can see that term at the pins; this rests on
  reasoning and a simulation with a shadow register, not on a proof. Six
  are earlier ones, in the partition's adder, multiplier and capture logic,
  an SRAM address register, a clock-gate enable and a response register.
  The sign-off's proofs of the survivors were stopped for memory.
* A port released from reset with its clock stopped may be found only from
  its overdue INIT, 4,096 to 6,144 cycles after its grant block, since the
  port side of its request mailbox is not cleared without a clock.
* ``silent_late`` no longer reaches the increment conversion at prior scale
  7, since its R of 16 is raised to 737.
* The 116 new flops are outside the scan chains (integration notes,
  section 5.2).
* Continuous integration with the ECO's configuration passed from a clean
  clone of ``b1c5b10`` in 57 minutes, and from clean clones of ``1ff7529``
  on the present machine in 25 and 30 minutes (CI2, CI3), and from a clean
  clone of ``6064248`` in 35 minutes (CI4), over its 20-minute aim,
  because of the ECO's mutants (56.8, 25.0, 29.5 and 34.9 minutes).

6.5 Not run, and estimates
--------------------------

Besides what section 7.5 lists for release 1.0.1, which holds for release
1.1 too:

* The survivors' proofs of equivalence did not finish in S18. On the
  47 GB machine the processes that the sign-off starts were given a higher
  score for the kernel's out-of-memory stop than the sign-off's own
  process, so that a shortage stops one proof and not the whole run, and
  the check's notes give the proofs as stopped.
* The fault runs on release 1.0.1 use the testbench and records of release
  1.1 with the released RTL (``make eco1-faults``), since the released
  testbench does not hold them.

7 Release 1.0.1
===============

Release 1.0.1 (commit ``0508138``) is signed off at both levels, and its
notes follow unchanged. Its top is the start of ECO 1, and ``make
signoff-release`` still runs its top's whole run and own checks.

7.1 Release
-----------

Release 1.0.1 of Aladfar-ACQ is commit ``0508138``. It fixes the two items
that release 1.0 (commit ``3cd0aed``) left open, as section 8 describes.
Its sign-off ran with ``make release``, which builds both levels, runs the
whole sign-off of each with the release bars, the project's own checks, and
the hand-off views with their checks. It started from a clean clone of
commit ``8fe4370``, whose layout and partition inputs are those of the
release commit. Once the partition's run had its verdict, the clone was
moved on to the release commit, which changes only the top's view scripts
and ``signoff/pending``, and the top's run, the own checks and the hand-off
checks followed there. The verdicts are given in the following table.

============ ====== ======================================== ==========================================
Level        Run    Command                                  Verdict
============ ====== ======================================== ==========================================
acq_port     S8     ``signoff run ... --release``            SIGNOFF PASS, 27 checks passed
aladfar_acq  S9     ``signoff run ... --release``            SIGNOFF PASS, 29 checks passed
lock         Q14    ``signoff run ... --only lock``          PASS at both levels
own checks   R6, F6 scan shift, unknowns, clock and layout   every check passed
                    reports, flat timing
hand-off     H3     ``make handoff-checks``                  LEF, GDS, Liberty and SDC pass at both
                                                             levels
============ ====== ======================================== ==========================================

The lock check had no locked files to compare beside the clone, so S8 and
S9 give it as not applicable; Q14 ran it alone in the same clone.
``make signoff`` on a clean checkout of the release commit rebuilds and
checks both levels.


7.2 Contents
------------

The release holds the RTL of both levels, the testbench and its records,
the filter model, the constraints of every mode, the layout flow of both
levels, the sign-off configuration with the locked limits, and the
documents. The hand-off views are built, not committed: ``make handoff``
writes them into ``build/handoff`` with a manifest that lists every file,
its make target and the commit. The views are listed in the following
table.

=================== ================================================================
View                Files, for each of ``acq_port`` and ``aladfar_acq``
=================== ================================================================
layout              ``LEVEL.gds`` (the top's with the partitions merged)
abstract            ``LEVEL.lef``
timing              ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
netlist             ``LEVEL.v``
parasitics          ``LEVEL.spef`` (one set of extraction rules serves every corner)
constraints         ``sdc/LEVEL_high_rate.sdc``, ``_low_rate.sdc``, ``_scan_shift.sdc``
=================== ================================================================

The integration notes say how to load them, what the chip must provide and
what rests on estimates.

7.3 Results
-----------

The main figures of the release runs are given in the following table.
Timing is at SS with 5% OCV and 3% setup uncertainty, hold at every corner.

============================== ================================= ============
Figure                         Value                             Run
============================== ================================= ============
setup slack                    partition +10.9 ps, top +36.5 ps,  S8, S9, F6
                               flat +24.2 ps
hold slack                     partition +7.5 ps, top +9.6 ps,    S8, S9, F6
                               flat +8.5 ps, flat +1.3 ps at
                               the seed outputs in scan shift
clk_core across both levels    365.2 ps insertion, 42.8 ps skew  F6
port clocks                    269.8 ps insertion, 45.2 ps skew  F6
static drop                    partition 0.33%, top 1.34%         S8, S9
power on the workload          186.4 mW, partition 18.4 mW        S9, S8
seed latency, period           752 and 800 port cycles              S9
placed cells                   46,190 a partition, 33,324 top,   R6
                               402,844 in all
outline                        partition 10,229 um2, die         S8, S9
                               147,420 um2
mutants                        partition 86.7% and 85%,          S8, S9
                               top 90% and 85%
coverage                       partition 98.5% and 95.6%,        S8, S9
                               top 98.4% and 96.0%
============================== ================================= ============

7.4 Open items
--------------

``signoff/pending`` is empty. The following item is open without failing a
check:

* **Unfinished proofs of top mutants.** Six top mutants survive the
  testbench (three of them in control logic), and their equivalence proof
  was stopped for memory (S9), so each is counted as a survivor. The bars of 85% and 70% are met.

7.5 Not run, and estimates
--------------------------

The following were not run, or give estimates only:

* The SRAM (``fakeram_256x128``) of the ASAP7 platform has a typical timing
  view, no layout and no power model. Paths to, from and through the SRAMs
  are timed on the typical arcs with 0.90 and 1.10 derates at every corner,
  each SRAM counts as a fixed 3 mW in power and static drop, and its cells
  in the merged GDS are empty. The chip must merge the SRAM's own layout.
* Scan capture is timed in no mode. Inside each partition the port
  registers that take core data are not repaired for hold under
  ``scan_clk``, so test patterns must mask their capture.
* The sign-off's equivalence of the partition rests for 2 of its 19,375
  compare points (``u_ekf_core.prior_parts[0][17]`` and ``[1][17]``) on
  20,000 random cycles, not on a proof (S5, S8). The top's rests for 13 of
  its 24,561 compare points (the products of ``u_state_engine.u_req_tx``)
  on 20,000 random cycles (S9).
* The sign-off's lock check had no locked files to compare in the release
  clone, so S8 and S9 give it as not applicable. A run of the lock check
  alone in the same clone at the release commit passed at both levels
  (Q14).
* The partition's Liberty views and SPEF come from the flow's own
  extraction, which holds 8.8% more wire capacitance than the sign-off's.
  The views pass the hand-off check (largest difference 6.1 ps at SS).
* The rate-change run is an RTL run with zero-delay gates. It shows the
  sequence of the rate muxes' enables, not the delays of their output gates
  in the layout.
* Power comes from a run without cell delays, so glitch power is left out.
* The partition's static drop is judged with ideal supplies at its M5 pins,
  and the top's with the bump array of the integration notes.
* The filter can give a negative variance when ``cfg_r`` is set to 64 or
  below, far under the symbols' quantization noise (filter specification).
  This was measured with a script outside the repository; no repository
  check covers it.
* A port whose clock stops for good stops every port if it stops before it
  takes the configuration message after reset. That message uses the port's
  one request credit, the next INIT built for the port then waits in the
  state engine's single INIT register for a credit that never returns, and
  dispatch waits for that register at every port. A port that stops later
  loses only its own seeds. The interface description excludes the case
  (clocks keep running, ``test_mode`` is static), so no check covers it.
  Found with a probe that held one port's clock mux output at 1 in the
  workload case from 45 ns (seeds by port 1, 1, 1, 1, 1, 0, 0, 0 with port 5
  held); the probe was run outside the repository. An earlier probe's
  report of ports 3 and 6 stopping was not reproduced.

8 Release 1.0
=============

Release 1.0 (commit ``3cd0aed``) was not signed off. Its top run S7 failed
the sign-off's sdc check, and its hand-off check H1 found the top's Liberty
views outside the tolerance. Both are fixed in release 1.0.1, as follows.

* **Shift-mode output budgets (sdc, S7).** The functional outputs in scan
  shift (seeds and MAC outputs, 1,064 ports) were counted from the
  ``scan_clk`` pin, so that the top and the flat timing share a reference.
  The sign-off reads every budget against the mean register arrival, which
  lies 633 ps after the pin at SS, and found the minimum delay outside at
  0.633 ns against at most 0. Commit ``19cb5d7`` counts these outputs from
  the mean arrival again, as the chain outputs. S9 judges it (its sdc check passes). The
  flat timing then passes the shift-mode hold at these outputs by +1.3 ps
  at FF (F6).
* **Liberty views of the top (H1).** 5 of 20 arcs at SS, 6 at TT and 7 at
  FF lay outside 5 ps or 3%, by up to 28.0 ps, because the views were
  written on the flow's own extraction, which gives 6.9% more wire
  capacitance than the sign-off's. Commit ``4797686`` writes them on an
  extraction with the sign-off's rules and via resistances, equal to the
  sign-off's SPEF. Every arc now lies inside the tolerance, the largest
  difference being 13.5 ps at SS (H2, H3; record *H1 and H2: extraction of
  the top's timing views*).
