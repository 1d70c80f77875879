.. ============================================================================
.. release_notes.rst : contents and open items of the release
.. ============================================================================

================================
Aladfar-ACQ release notes, 1.0.1
================================

1 Release
=========

Release 1.0.1 of Aladfar-ACQ is commit ``0508138``. It fixes the two items
that release 1.0 (commit ``3cd0aed``) left open, as section 6 describes.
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


2 Contents
==========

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

3 Results
=========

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

4 Open items
============

``signoff/pending`` is empty. The following item is open without failing a
check:

* **Unfinished proofs of top mutants.** Six top mutants survive the
  testbench (three of them in control logic), and their equivalence proof
  was stopped for memory (S9), so each is counted as a survivor. The bars of 85% and 70% are met.

5 Not run, and estimates
========================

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

6 Release 1.0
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
