.. ============================================================================
.. verification.rst : top-level testbench, its runs and its limits
.. ============================================================================

======================================
Aladfar-ACQ top-level verification
======================================

1 Testbench
===========

``aladfar_acq_tb`` (``tb/aladfar_acq_tb.sv``) drives ``aladfar_acq`` at its
pins only. It holds one instance ``dut`` with its default parameters, reads
its stimulus and expected results from ``tests/cases/<run>.hex`` and prints
``BENCH PASS`` as its last line when every check of the run has held. Any
failed check prints a line that starts with ``BENCH FAIL`` and gives the
time, the descriptor, the port and the expected and seen values, and the run
then ends with ``$fatal``.

The parts of the testbench are listed in the following table.

======================== ================================================================
Part                     Function
======================== ================================================================
clock generators         ``clk_core`` and every ``pN_clk_rx_h`` at ``+period_ns``,
                         every ``pN_clk_rx_l`` at twice that, ``scan_clk`` at 10 ns,
                         each with its own random phase; all functional clocks are
                         frequency locked
sequencer                walks the records of the run in order: packets, descriptors,
                         quiet points, waits, resets and status-queue holds
``s_axis`` driver        one beat a cycle; a descriptor leaves at its planned lead
                         before the grant start, or at once for the earliest lead
port drivers (8)         preamble of 1,024 symbols on the clock of the descriptor's
                         rate (on ``scan_clk`` in test mode), marker at the grant start
                         (plus a planned offset), the 16 captured symbols from the
                         record, random QPSK elsewhere
``m_axis`` monitor       random ``m_axis_tready`` (30 % low), held low or held high;
                         matches each report to the oldest open descriptor of its port
                         (a DROP_FULL may come ahead of the reports of earlier
                         descriptors)
seed monitors (8)        match each ``pN_seed`` pulse to an expected seed of the port,
                         measure its latency and check that the seed holds between pulses
ready monitor            ``s_axis_tready`` low only in reset, for the release delay, and
                         within 70 cycles of a SET_FILTER beat for at most 64 cycles in a
                         row; low in the cycle after the last beat of a SET_FILTER
test-mode sequence       every reset, ``test_mode`` high and ``clk_core`` stopped, then
                         a descriptor, burst, seed and DONE on every port, counted in
                         ``scan_clk`` cycles; ends the run
watchdog                 ends a run at ``+watchdog_us`` (120 us by default)
======================== ================================================================

The testbench keeps its own copy of the time count. A SET_TIME sets it in
the cycle after its acceptance, and it then advances one unit every 16
``clk_core`` cycles. After ``rst_core_n`` the copy restarts at zero 4 cycles
before ``s_axis_tready`` first rises. The grant start of a descriptor is
turned into a ``clk_core`` cycle through this copy, and the port driver
places the marker in the first port cycle that starts at or after that
cycle.

The seed latency is counted in cycles of the burst's port clock, from the
cycle in which ``pN_rx_sob`` is high at the pins to the cycle in which
``pN_seed_valid`` is high at the pins. A seed that arrives more than 800
port cycles after its marker fails the run.

2 Expected values
=================

``tests/cases/generate.py`` plans every run and writes its records. It steps
the transaction-level model of the top (``model/top.py``) through the
descriptors of each port in order. The model holds the saved word of every
ONU, the inflation rates and the filter constants. For each descriptor it
forms the prior by the gap rule of the interface specification (section
7.3), calls the filter model for the seed, the quality and the posterior,
and writes the posterior back on DONE. The captured symbols of each burst
come from the channel model, except in the quality cases. There the symbols
are either full scale (quality code 3) or follow the filter's own prediction
from the default prior with one symbol moved, which gives the codes from 10
to 14. The planned outcome of each burst (marker,
gap, silence, a marker outside the window) is part of the record, so the
expected results do not depend on the cycle timing of the testbench.

Each record is 16 words of 64 bits. The words of a descriptor record are
listed in the following table.

====== =========================================================================
Word   Contents
====== =========================================================================
0      kind, flags, lead in ``clk_core`` cycles, burst action, lane, gap cycle
1      the ``s_axis`` beat
3      marker offset in port cycles, relative grant start in time units
4      expected report, and whether a seed is expected
5, 6   expected seed
7-14   the 16 captured symbols, two a word
15     planned grant start and descriptor number
====== =========================================================================

Where a reset makes the outcome depend on timing, the testbench widens the
expectation of exactly the descriptors that were open when the reset was
asserted. The widened outcomes are listed in the following table.

================= ================================== ===============================================
Reset             Descriptors open at assertion      Accepted outcome
================= ================================== ===============================================
``rst_core_n``    every port                         the expected report before the release or none
                                                     after it; the expected seed or none
``pN_rst_n``      port N                             the expected report or DROP_RESET; the
                                                     expected seed or none
both              the union of both rows             any of the above
================= ================================== ===============================================

Descriptors that a reset is planned to drop carry DROP_RESET as their
expected report, so their reports are checked exactly and in the order of
their port's descriptors.

Every burst that has not started when a reset is asserted is withdrawn from
its port driver. The generator never reuses, after a port reset, an ONU of
that port that was open at the reset, so the later bursts are checked
exactly. After ``rst_core_n`` the model restarts with every word invalid,
every rate zero and the default filter constants.

3 Runs
======

Each run is a plusargs entry ``+test=<run>`` and may add ``+seed=N`` for the
testbench's random choices (phases, lanes, idle symbols, ``tready`` stalls,
reset points). ``+verbose`` prints every beat, report and seed, and
``+fill_captured`` fills every preamble symbol with the captured symbol of
its group of 64, which tells a capture fault from a filter fault. The runs
are listed in the following table with the cases of the design review that
they cover.

=============== =========================================================================== ==============
Run             Traffic                                                                     Cases
=============== =========================================================================== ==============
workload        all eight ports at the shortest grant (800 port cycles), ports 2, 5 and 7   R1, R8
                at low rate, 3 to 5 bursts a port, chained and unchained ONUs, minimum and
                earliest leads; prints ``FIGURE acq_period`` and ``FIGURE seed_latency``
rate_change     every port alternates rates at the shortest grant while the others run,     R7, R10
                then after an idle period all eight ports get a descriptor at the other
                rate at the minimum lead at once; then, with the filter constants of
                ``clear_sweep``, large inflation rates with gaps of 2 and 300 steps of
                2^11 time units, chained pairs across a block end (after DONE and after
                ABORT) and chaining across a SET_TIME of three steps, ports 2 and 5 at
                low rate
sequences       per-port ONU sequences A,B,A; A,A,A; A,B,B,A; A(gap),A,A(gap),A chained;    R2, C3
                A(gap in the last preamble cycle),A unchained; one ONU at alternating
                rates chained and unchained; a silent ONU followed by the same ONU;
                SET_FILTER; malformed packets; a descriptor with unused fields set;
                two SET_FILTER back to back and then a descriptor for every port at
                once, and a SET_FILTER followed at once by a SET_TIME
silent_late     a silent ONU and then the shortest grant at the other rate (both ways), a   R3
                descriptor 100 cycles after its grant start, markers 100 port cycles early
                and late (NO_BURST), 40 port cycles early and 20 or 40 late (taken);
                markers 2^k + 3 time units ahead of the start on every port (k from
                3 to 22), ended by a SET_TIME past the start (NO_BURST); then filter
                constants next to a rounding step (Q angle 80, Q phase 4,120, Q freq
                20, each from 16 to 31 above a multiple of 64, so that ``round(q / 64)``
                at scale step 1 rounds down) on every port, and increments of
                exponent 1 and mantissa 15 (rate 0x02F, gap 1) over saved variances
                of prior scale 7, which convert to ``round(47 / 32)``
overflow        eight descriptors for port 0 and one for port 5 at once (DROP_FULL, no      R5, C5
                stall), then 16 reports waiting with ``m_axis_tready`` low and four more
                discarded (LOST 4), and the saved words of the lost DONEs checked; then
                every reset, ``test_mode`` high with ``scan_en`` low and ``clk_core``
                stopped, and one burst on every port at once on ``scan_clk`` alone
                (seed, its latency and pulse width, and DONE)
lanes           ``rx_sob_lane`` 0 to 23 at both rates; ONUs 0, 1, 2, 4, ..., 64 on every    R12, R13
                port written and read back, so that every SRAM address bit and both
                ports of each SRAM are told apart; quality codes 3 and 10 to 14 on
                every port
reset_core      ``rst_core_n`` at the minimum length three times in traffic (after a        R4, C1, C2
                descriptor, after a seed, during a report) and once inside a SET_FILTER; a
                descriptor in the first ready cycle for a word written before the reset, a
                marker in the first port cycle after it, and new INITs sent while the
                bursts from before the reset still run
reset_port      ``pN_rst_n`` at the minimum length on ports 2 (high rate) and 5 (low rate)  R4, C2, C6
                in traffic; a descriptor inside the reset (DROP_RESET), a marker in the
                first port cycle after it, a descriptor in the first cycle after it, a
                word written before it, and the other ports checked throughout; then
                the same on ports 0 (high rate) and 7 (low rate) with two INITs of
                the port in flight; then twelve times every ``pN_rst_n`` at once at
                the minimum length, with two INITs in flight and four descriptors
                queued on every port (48 DROP_RESET, ``m_axis_tready`` held high),
                and afterwards one burst on every port from a word written before
                the resets
reset_both      ``rst_core_n`` with ``p3_rst_n`` together, and ``p5_rst_n`` with            R4, C1, C2
                ``rst_core_n`` 10 cycles later and released first; a descriptor for port 5
                in the first ready cycle while port 5 is still in reset (DROP_RESET)
clear_sweep     a descriptor in the first ready cycle for the last address of the clear,    R6, C4
                an ONU never written, gaps of 1, 37, 4095 (inflated, saturated rates),
                4096, 6000 and 8191 (default prior) set up by SET_TIME jumps, and a repeat
                after a normal gap across a 2,048-unit boundary; then filter constants
                that leave small saved variances (prior scale 7), gaps of 0, 1, 2 and 5
                steps with five different moderate rates, and the chained cases of
                ``rate_change`` at high rate
=============== =========================================================================== ==============

A reset of one port is drained by the state engine within the first cycles
of the reset, so its in-flight records are gone long before the reset ends.
The 48 drops of the resets of every port at once take longer than a reset
of the minimum length, so the ports that the state engine reaches last still
hold their records when their reset ends. These records must still be
reported as DROP_RESET in order, and every port must dispatch and retire
again afterwards. Because the state engine's position at the assertion
differs from one reset to the next, the resets are repeated twelve times.
Each port then has six descriptors outstanding, with four in its queue.
The MAC sends at most four beyond a running burst, but the queue of four
and the drops are defined for any traffic (interface specification,
section 6.1).

Every run checks every seed and every report it causes, the order of the
reports of each port, the pulse width of ``pN_seed_valid``, that a seed
holds between pulses, that DONE follows a seed and no other report does
(DROP_RESET aside), that no seed leaves while its port is in reset, the
``s_axis_tready`` rule, and, at each quiet point that asks for it, a
PORT_STATUS with every port idle and the rate of its last INIT.

4 Not covered from the pins
===========================

The following items cannot be seen at the pins of ``aladfar_acq`` and are
left to the unit testbenches of the partition and the top.

* The high and low phases of the port clock during a rate switch (no phase
  under 470 ps) and the stop of at most two periods. The testbench checks
  from the outside only that the seed of every burst after a rate change
  matches the model at the new rate.
* The position of the clear pointer and the age sweep. Because the sweep
  never changes a result, the runs check only that an aged entry gives the
  default prior.
* The beat state and credits of the request and response channels after a
  reset in the middle of a message, other than through the results of the
  following bursts.
* Saturation of the LOST count.
* Scan shift: ``scan_en`` stays low, and the scan outputs are not checked.
  ``test_mode`` rises once, at the end of ``overflow``. There every reset is
  asserted, ``clk_core`` stops and the port clocks keep running, because the
  glitch-free rate multiplexer is clocked by them and not by ``scan_clk``
  (interface specification, section 5.1). Every port then gets one
  descriptor and one burst on ``scan_clk`` alone. The markers at the grant
  starts, the 800-cycle seed limit and the one-cycle ``pN_seed_valid``
  pulse are counted in ``scan_clk`` cycles, and each seed and DONE is
  checked against the model.
* Quality codes 0 to 2 and 15, and the saturation of the quality at
  0xFFFF. Each update adds at most 4 x 2^17 / 2^7 = 4,096 to half the
  running word, so the quality never exceeds 8,192 and codes 0 and 1 and
  the saturation cannot occur. No set of captured symbols that was tried
  gives 8,192 (the largest found is about 5,400), and the symbols that
  follow the prediction still leave a quality of 2 or more.
* The phase of a port's core clock against ``clk_core``, because a shift by
  half a cycle moves no result at the pins, and the clock gate of the input
  register, which only saves power.
* The filter constants of a port after ``pN_rst_n`` alone, and of the port
  side after ``rst_core_n``, because section 2 of the interface
  specification does not state them. No run sends SET_FILTER before a
  reset.

The sign-off list holds the ten runs above. Two more draws of the reset
points (``+test=reset_core +seed=2`` and ``+test=reset_both +seed=3``) fit in
the limit of twelve runs. The run times are given in the following table.
They were measured with ``signoff run signoff/aladfar_acq.toml --only bench``
on a machine shared with other jobs (load average about 2), and the total is
the sign-off's figure ``rtl_simulation_s``, against a limit of 40 s.

=================================== =============== ===============
Run                                 Simulated (us)  CPU (s)
=================================== =============== ===============
``+test=workload``                  5               0.31
``+test=rate_change``               29              1.55
``+test=sequences``                 22              1.19
``+test=silent_late``               14              0.75
``+test=overflow``                  29              1.24
``+test=lanes``                     31              1.71
``+test=reset_core``                24              1.22
``+test=reset_port``                37              1.95
``+test=reset_both``                11              0.60
``+test=clear_sweep``               32              1.84
``+test=reset_core +seed=2``        24              1.22
``+test=reset_both +seed=3``        11              0.58
total                                               14.16
=================================== =============== ===============

5 Running
=========

The runs are built with Verilator from the project's root, with the RTL,
the cell models in ``tb/models`` and the testbench, and each run is started
with its plusargs and ``+period_ns=0.9412`` last::

    verilator --binary --timing -Wno-fatal -j 4 --top-module aladfar_acq_tb \
        -Mdir build/bench/obj tb/aladfar_acq_tb.sv rtl/*/*_pkg.sv \
        $(ls rtl/*/*.sv | grep -v _pkg.sv) tb/models/*.sv
    build/bench/obj/Valadfar_acq_tb +test=workload +period_ns=0.9412

After a change to a model, the records are written again with
``python3 tests/cases/generate.py``.

6 Scan shift and unknowns after reset
=====================================

6.1 Scan shift
--------------

``make scan-sim`` shifts patterns through every scan chain of the placed
netlists. ``scripts/scan_shift.py`` traces each chain from its ``scan_in``
bit through ``SI`` and ``QN`` (and any buffers or inverters) to its
``scan_out`` bit, and counts the flops and the inversions. Because the
ASAP7 scan flops have only ``QN``, every stage inverts. A chain that forks,
stops on an open net or loops fails the trace. The chain lengths of the
partition are also compared with the lengths that the placement log reports.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``test_mode`` and
``scan_en`` high, clocks ``scan_clk`` at 10 ns and holds every other input
low. It shifts a flush of zeros, a walking one, an alternating pattern and a
pseudo-random pattern into all chains at once, about five times the longest
chain in all. It measures each chain's length and polarity from the walking
one, and then compares every output bit from the traced length on with the
input bit that length before. A chain fails if it is longer or shorter than
the trace, has the wrong polarity, or gives an unknown or wrong bit. The
simulation runs in four states from an unknown start, with cell models that
are written from the functions of the ASAP7 Liberty files (the clock gates'
models are written by the script). Each register is given 10 ps from clock
to output, because the placed netlist has no clock tree and a zero-delay
register could pass its bit through in the same step.

The top's netlist is written from its placed database by
``tests/scan/write_netlist.tcl`` and simulated with the partition's placed
netlist in its eight instances and the SRAM model. The results of the
current placed netlists are given in the following table.

============================== ======= ============== ==========================================
Chains                         Count   Flops          Result
============================== ======= ============== ==========================================
``acq_port`` chains 0 and 1    2       1,962 each     pass, true polarity
``acq_port`` chain 2           1       1,961          pass, inverted polarity
``acq_port`` chain 3 (core)    1       418            pass, true polarity
``pN_scan_in`` at the top      32      as above       pass
``scan_in`` of the top         4       none           fail: the top's own chains are not stitched
============================== ======= ============== ==========================================

Two broken copies of the partition's netlist must fail, and do. In the
first, the ``SI`` pin of the 100th scan flop in the file is left open
(chain 2 gives only unknown bits). In the second, it is taken from the net
ahead of the previous flop, which forks the chain and shortens it to 1,960
flops.

6.2 Unknowns after reset
------------------------

``make xsim`` runs ``aladfar_acq`` from the RTL in the four-state
simulator, from a start in which every register is unknown. All clocks run
from random phases, and every other input is held low. ``rst_core_n`` and
every ``pN_rst_n`` are held low for exactly their minimum length (32
``clk_core`` cycles and 16 cycles of every ``pN_clk_rx_l`` that they reach).
From the last release on, every 100 ps for 600 ``clk_core`` cycles, the
testbench (``tests/xprop/xprop_tb.sv``) checks that ``s_axis_tready``,
``m_axis_tvalid``, every ``pN_seed_valid``, ``scan_out`` and every
``pN_scan_out`` are 0 or 1, and that ``m_axis_tdata`` and ``pN_seed`` are
known whenever their valid is high. Three seeds run, and all pass. No input
traffic is sent, so no report or seed is valid in this window, and the data
checks are not exercised.

A copy of the status queue without the reset of its count must fail, and
does, because ``m_axis_tvalid`` stays unknown in every sample.

6.3 Rate changes at the rate muxes
----------------------------------

``make rate-change`` builds the top-level testbench's ``rate_change`` run
with a pulse checker bound into every glitch-free rate mux
(``tests/rate_change/mux_pulse_check.sv``). The sign-off's bench may not
look inside the design, so this run is kept apart from it.

The run gives each port four bursts at the shortest grant, alternating
between the rates from one burst to the next. Even ports start at high
rate and odd ports at low rate, so at every moment half the ports run at
each rate while the others switch, and the port starts are staggered by
7 time units. After an idle period every port gets one more descriptor at
the other rate, all at once at the minimum lead, so all eight muxes switch
together. The inflation-gap bursts that follow run ports 2 and 5 at low
rate. Both line clocks of a port run throughout, from random phases.

The checker watches the mux's output pin. From the first known edge on, it
measures the time between successive edges and keeps the shortest high and
the shortest low phase. At the end of the run each mux prints its figures,
and the run fails if any phase is below 470 ps, if fewer than eight muxes
report, or if the testbench's own checks fail (every seed against the
model). The following table gives the figures of the run at commit
``706c2f2`` (RTL, ``+period_ns=0.9412``).

============ ======== ================= ================
Port         Edges    Shortest high     Shortest low
============ ======== ================= ================
0            54,523   471.0 ps          471.0 ps
1            54,977   471.0 ps          471.0 ps
2            34,623   471.0 ps          471.0 ps
3            54,893   471.0 ps          471.0 ps
4            54,911   471.0 ps          471.0 ps
5            34,993   471.0 ps          471.0 ps
6            55,160   471.0 ps          471.0 ps
7            54,877   471.0 ps          471.0 ps
============ ======== ================= ================

The shortest phase is half the high-rate period, rounded to the
testbench's 1 ps step, so no switch shortened a phase. The run compared
112 seeds with the model, and all matched, with 123 reports and no loss.
The run is an RTL run with zero-delay gates, so it shows the mux's
sequence of enables and not the delays of the AO22 output gate in the
layout.

A copy of the mux whose output gate takes the raw select in place of the
synchronized enables must fail, and does (``make rate-change``, check
``rate_change_refuses``): every port shows a phase under 470 ps.

7 Testbench of release 1.1
==========================

Release 1.1 (ECO 1) ships the testbench of this document with the changes
of ``eco/eco1.patch``, which ``make eco1-source`` applies to a copy under
``build/eco1/src``. The released files stay as they are and still judge
release 1.0.1. The copy's design description lists ten of the twelve runs
of release 1.0.1 and two new ones, since the sign-off's bench takes at most
twelve runs. The two extra seed draws (``reset_core +seed=2`` and
``reset_both +seed=3``) are left out.

7.1 Model and records
---------------------

The model of release 1.1 raises every filter R below 737 to 737 and queues
a CLAMPED report (code 9, information the R that was sent) when the
constants take effect. ``rate_change``, ``sequences``, ``silent_late`` and
``clear_sweep`` send R of 16, so each now expects a CLAMPED report with
information 16, and every seed after it is computed with R of 737. Their
records are written again in the copy. With ``--r-floor 0`` the generator
writes the ten released records byte for byte. With R of 737 the saved
variances of ``silent_late`` stay at prior scale 4 to 6 after its three
rounds of repeats, so the increment conversion at prior scale 7 is no longer
reached there. The three rounds therefore come 200 time units apart in one
block, and the increments of exponent 1 and mantissa 15 follow one step
later (gap 1). The release's wait of 1,600 units between the rounds only
served prior scale 7, and it is kept with ``--r-floor 0``.

The testbench gains port events, which stop and restart both line clocks
of a port or assert and release its ``pN_rst_n`` at a planned time, and a
report-time monitor. Each descriptor of a stopped port carries the rule for
when its report must come, given in the following table.

====== ===================== =================================================================
Rule   Name                  The report must come
====== ===================== =================================================================
1      prompt                within 200 cycles of the trigger
2      recovery              after the port's next ``pN_rst_n`` and within 200 cycles of it
3      overdue               4,064 to 6,400 cycles after the trigger
4      prompt or overdue     within 200 cycles of the descriptor's acceptance, or 4,064 to
                             6,400 cycles after the trigger
====== ===================== =================================================================

The trigger is a descriptor's acceptance, a SET_TIME or a time count. The
window of rules 3 and 4 is the interface specification's 4,096 to 6,144
cycles after a record falls due, opened 32 cycles early for the
testbench's copy of the time count and closed 256 cycles late for the
state engine's scan, the drain of the port's descriptors and the status
queue at 70% ``m_axis_tready``. In ``port_stop`` the ready monitor allows
``s_axis_tready`` to be low at any time, but never for more than 64 cycles
in a row, and PORT_STATUS expects 00 for every port that is off.

7.2 New runs
------------

The two new runs are listed in the following table.

=============== ===========================================================================
Run             Traffic and cases
=============== ===========================================================================
port_stop       The other ports at the shortest grant while port clocks stop. Ports 3,
                1 and 2 (idle) and 5 (an INIT waiting for its credit) stop with INITs
                unanswered; a SET_TIME moves the time count into the next block, the
                four live ports end their armed INITs with NO_BURST within 200 cycles,
                and ports 3, 1, 2 and 5 report DROP_RESET inside the overdue window.
                Port 2 then stops between dispatch and the INIT's first beat and is
                reset before the stop is found. Port 4 stops 300 cycles into a burst
                and ports 0, 6 and 7 stop idle with an INIT in flight. All four are
                found after their block ends, with no SET_TIME, and report DROP_RESET
                inside the overdue window. Port 1 stops after a SET_FILTER
                and is found from its CFG; a second SET_FILTER comes while it is off.
                Port 0 stops inside its own reset, and ports 7 and 6 stop together,
                all released with their clocks stopped. Each port recovers by
                ``pN_rst_n`` with its clocks running and gives the model's seed and
                DONE. Every other port's seed matches within 800 port cycles, with
                DONE and not NO_BURST.
filter_floor    SET_FILTER with R of 0, 64 and 736 (CLAMPED with that R, seeds from R of
                737), 737 and 262,143 (no report, seeds from R as sent), each followed by
                16 bursts over both rates; then a SET_FILTER with ``s_axis_tlast`` on its
                first beat and one of three beats, each giving one MALFORMED and no
                CLAMPED, with 8 bursts that need the constants of R of 262,143.
=============== ===========================================================================

Each port keeps its own overdue count, so every port is found once from an
overdue record in ``port_stop``, and a fault in the count of one port alone
fails the run. Both runs fail on release 1.0.1. ``port_stop`` first reports
a DROP_FULL where a DROP_RESET is due on port 3, and then the other ports
miss their seeds because the stopped port holds their dispatch.
``filter_floor`` first sees a seed computed with R of 0. ``make
eco1-faults`` runs both with the testbench and records of release 1.1, on
the released RTL, where each must fail, and on the patched RTL, where each
must pass, and it is refused when the patched RTL stands in for the
released one. Its first lines on release 1.0.1 are quoted in the run record
*X11: ECO 1 with fewer nets rerouted*. The window checks of rules 3 and 4 were seen to fail on a plan with the window
moved to 6,144 to 6,400 cycles and on one with its end at 4,200 cycles.

7.3 Not covered
---------------

* No run moves the time count past a burst that is already running, so a
  DONE after such a SET_TIME is not covered.
* For a port released from reset with its clock stopped, the stop may be
  found from the CFG or only later from the overdue INIT, since the port
  side of its request mailbox is not cleared without a clock. The bench
  accepts either (rule 4).
* The window margins come from one seed; the measured reports came 4,470 to
  5,170 cycles after the trigger.
* The reset term of the overdue sample (``due_live``) cannot be seen at
  the pins. A port's overdue count is cleared in every cycle in which the
  port is in reset or taken as stopped, and its records are marked dropped
  in the first such cycle, so a sample taken in reset never reaches the
  count. No run checks it.
* The twelve runs took 32.6 s together in the sign-off's bench of
  release 1.1 (``rtl_simulation_s``, S18), and 41.2 s in S15, before the
  rounds of ``silent_late`` were moved into one block.

8 Testbench of release 1.2
==========================

Release 1.2 (ECO 2) ships the testbench of release 1.1 with the changes of
``eco/eco2.patch``, which ``make eco2-source`` applies on top of ECO 1's
patch to a copy under ``build/eco2/src``. The twelve runs stay, and
``port_stop`` gains a last episode, ``stop_drop_order``. The other eleven
records are the same as release 1.1's byte for byte.

8.1 Report order of dropped descriptors
---------------------------------------

Once the state engine's scan reaches a port that is off, it drains one
entry a cycle and stays there while descriptors keep coming. Whether a
descriptor sent to a port that is already off finds the queue full
therefore depends on the scan position, which the testbench does not
control. The episode fills each port's queue while the port is live and
cannot dispatch, and takes the port off inside a back-to-back run of
descriptors. Up to the second cycle after that the queue is still full
wherever the scan is, so those descriptors must give DROP_FULL. The
descriptors of the episode are given in the following table.

============================== ========================================= ========================
Descriptors                    Sent                                      Expected report
============================== ========================================= ========================
port 5, ONUs 100 and 101       silent, INITs in flight                   DROP_RESET, in order,
                                                                         within 200 cycles of
                                                                         ``p5_rst_n`` (rule 2)
port 5, ONUs 102 to 105        queued behind them                        DROP_RESET, in order
                                                                         (rule 2)
port 5, ONUs 106 to 112        back to back, ``p5_rst_n`` asserted one   DROP_FULL for 106 to
                               cycle after ONU 106                       111, either for 112
port 0, ONUs 100 to 103        clocks stopped, queued while the CFG of   DROP_RESET, in order
                               a SET_FILTER waits for credit             (rule 1)
port 0, ONUs 104 to 110        back to back, the port taken as stopped   DROP_FULL for 104 to
                               at ONU 107                                107, either for 108 to
                                                                         110
ports 5 and 0, ONUs 120 to 125 back to back, the port off for longer     DROP_RESET for 120 to
                                                                         123 in order, either
                                                                         for 124 and 125
============================== ========================================= ========================

"Either" accepts DROP_FULL at any time or DROP_RESET in descriptor order.
Every other report of the port must match its oldest open descriptor, so a
DROP_RESET that overtakes an older one fails the run. Afterwards ``p5_rst_n``
is released, port 0 gets its clocks, a reset and a release, and each port
gives the model's seed and DONE for one burst.

On release 1.1 ``port_stop`` fails in this episode at both ports (first
line: port 5 expects DROP_RESET for ONU 100 and sees it for ONU 110), and
nothing of the earlier episodes fails. On release 1.2 it passes. ``make
eco2-faults``, one of the own checks, runs it on both RTLs and requires
errors at both ports on release 1.1, and it is refused when ECO 2's RTL
stands in for ECO 1's. With the episode shifted by 0 to 7 cycles before
each port's fill, so that the scan stood at each of its eight positions,
release 1.1 failed at both ports and release 1.2 passed, in scratch copies
of the testbench that are not kept. The twelve runs took 33.4 s together
in the sign-off's bench of release 1.2 (``rtl_simulation_s``, S20).

8.2 Not covered
---------------

* The wait after the SET_FILTER (``CREDIT_WAIT_FILL``, 43 cycles) and the
  place of the port reset are tuned to the 48-cycle credit wait, the
  two-flop reset synchronizer and the dispatch time of this RTL, with one
  to two cycles of margin. If that timing moves, the strict DROP_FULL
  entries fail the run on a correct design rather than pass a wrong one.
* The "either" descriptors cannot tell DROP_FULL from DROP_RESET in order,
  so a design that reported them DROP_RESET in order would pass them.
* On release 1.1 the two ports' errors use up the testbench's budget of 20
  errors, so failures in the later six-descriptor groups are not printed.
* A stopped port whose queue fills only after it was taken as stopped is
  covered only at some scan positions, by the six-descriptor groups.
