.. ============================================================================
.. release_notes.rst : contents and open items of release 1.0
.. ============================================================================

==============================
Aladfar-ACQ release notes, 1.0
==============================

1 Release
=========

Release 1.0 of Aladfar-ACQ is commit ``3cd0aed``. **The design is not
signed off**: the top's release run failed the sign-off's sdc check on one
item, and the top's Liberty views miss the hand-off check. Its sign-off ran
with ``make release``, which builds both levels, runs the whole sign-off of
each with the release bars, the project's own checks, and the hand-off
views with their checks. It started from a clean clone of commit
``c2cc7c4``. The partition's run passed there. The first top run failed
drc on two via enclosures of the top's grid (record *S6 and T17: M7
slivers in the top's grid*), and the grid was fixed in commit ``cf61a6c``.
The clone was moved on to the release commit, which changes nothing of the
partition, the top was rebuilt there, and its run and the own checks
followed. The verdicts are given in the following table.

============ ====== ======================================== ==========================================
Level        Run    Command                                  Verdict
============ ====== ======================================== ==========================================
acq_port     S5     ``signoff run ... --release``            SIGNOFF PASS, 28 checks passed
aladfar_acq  S6     ``signoff run ... --release`` on T16     stopped after drc failed (2 markers)
aladfar_acq  S7     ``signoff run ... --release`` on T17     SIGNOFF FAIL, 29 checks passed, sdc failed
own checks   R5, F4 scan shift, unknowns, clock and layout   every check passed
                    reports, flat timing
hand-off     H1     ``make handoff-checks``                  LEF, GDS and SDC pass; the top's Liberty
                                                             misses
============ ====== ======================================== ==========================================

Commits after the release add the records of these runs, the README, these
notes, and the fix of the sdc item (section 4). ``make signoff`` on a clean
checkout of the release commit rebuilds and checks both levels.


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
setup slack                    partition +10.9 ps, top +36.5 ps, S5, S7, F4
                               flat +24.2 ps
hold slack                     partition +7.5 ps, top +9.6 ps,   S5, S7, F4
                               flat +8.2 ps
clk_core across both levels    365.2 ps insertion, 42.8 ps skew  F4
port clocks                    269.8 ps insertion, 45.2 ps skew  F4
static drop                    partition 0.33%, top 1.34%        S5, S7
power on the workload          186.4 mW, partition 18.4 mW       S7, S5
seed latency, period           752 and 800 port cycles           S7
placed cells                   46,190 a partition, 33,324 top,   R5
                               402,844 in all
outline                        partition 10,229 um2, die         S5, S7
                               147,420 um2
mutants                        partition 86.7% and 85%,          S5, S7
                               top 90% and 85%
coverage                       partition 98.5% and 95.6%,        S5, S7
                               top 98.4% and 96.0%
============================== ================================= ============

4 Open items
============

The open items are given below, each with its figure and cause.

* **Shift-mode output budgets (sign-off sdc, S7).** The functional outputs
  in scan shift (seeds and MAC outputs, 1,064 ports) were counted from the
  ``scan_clk`` pin, so that the top and the flat timing share a reference.
  The sign-off reads every budget against the mean register arrival, which
  lies 633 ps after the pin at SS, and found the minimum delay outside at
  0.633 ns against at most 0. The early runs had passed, since their clocks
  are ideal. Commit ``19cb5d7`` counts these outputs from the mean arrival
  again, as in the runs before. No whole top run has been made on it, and an
  ``--only sdc`` run on it (Q11) was stopped before its verdict. With
  it, the flat timing on the flow's netlists and wires (F5) passes every
  check, the shift-mode hold by +0.18 ps at FF, since it times these
  outputs against a mean arrival that lies inside the partitions.
* **Liberty views of the top (H1).** Against the routed top timed on the
  sign-off's parasitics, 5 of 20 arcs at SS, 6 at TT and 7 at FF lie outside
  5 ps or 3%, by up to 28.0 ps: the setup and hold of ``s_axis_tdata`` on
  ``clk_core`` and of the scan inputs on ``scan_clk``. The views are written
  from the flow's own extraction of the top, which holds 7% more wire
  capacitance than the sign-off's (123.9 against 115.9 pF on T16). A view
  written from the sign-off's SPEF of T16 gave the layout's arcs to within
  0.1 ps; the views are not yet written that way. The partition's views
  pass (largest difference 6.1 ps). The chip should time the top with these
  differences in mind, or from the netlist and SPEF.
* **Unfinished proofs of top mutants.** Six top mutants survive the
  testbench (three of them in control logic), and their equivalence proof
  was stopped for memory (S7), so each is counted as a survivor. The bars
  of 85% and 70% are met.

``signoff/pending`` lists the sdc item of the top and the three Liberty
views of the top, each with its figure and cause.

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
  20,000 random cycles, not on a proof (S5).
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
* With one port's test clock mux stuck in test mode, a testbench probe saw
  ports 3 and 6 give no seed as well. This was not investigated.
