.. ============================================================================
.. interface.rst : pins, messages, formats and reset behaviour
.. ============================================================================

=====================================
Aladfar-ACQ interface specification
=====================================

1 Overview
==========

Aladfar-ACQ takes up to eight upstream bursts at a time from the coherent
front end, one for each port, and returns for each burst a 128-bit seed that
holds a Jones matrix, a carrier phase and a frequency offset. The MAC
announces every burst with a descriptor on ``s_axis`` and receives one status
report for it on ``m_axis``. The block keeps one 128-bit saved state for each
of 1,024 ONUs, so that a burst starts from its ONU's last result.

This document gives what is seen at the pins of ``aladfar_acq`` and at the
pins of the port partition ``acq_port``. It is complete enough to verify
from. The filter's arithmetic is given in the Aladfar-ACQ filter
specification, which the reference model implements bit for bit.

All numbers are decimal unless written with a ``0x`` prefix. Bit fields are
given as ``[msb:lsb]``.

2 Clocks and resets
===================

The clocks are listed in the following table.

============== =========== ============== =====================================
Clock          Frequency   Period (ps)    Use
============== =========== ============== =====================================
clk_core       1.0625 GHz  941.18         top logic, SRAMs, core side of ports
pN_clk_rx_h    1.0625 GHz  941.18         port N at high rate (25.5 GBd)
pN_clk_rx_l    531.25 MHz  1882.35        port N at low rate (12.75 GBd)
scan_clk       100 MHz     10000          scan shift, every register
============== =========== ============== =====================================

All functional clocks are asynchronous to each other. Port N runs on
``pN_clk_rx_h`` or ``pN_clk_rx_l`` through a glitch-free multiplexer. The
selected clock is called the port clock below, and a port cycle is one period
of it.

The resets are listed in the following table. Both are active low. Each is
asserted asynchronously at its reset synchronizers and applied to the
registers of each domain at that domain's next clock edge. A reset that
reaches another clock domain is synchronized there in assertion and in
release, and acts as a synchronous clear.

============ ======== ================================================================
Reset        Edge     Clears
============ ======== ================================================================
rst_core_n   west     the top (queues, in-flight records, status queue, time count,
                      configuration, SRAM contents by the clear of section 7.4), the
                      core side of every port, and in every port domain the armed INIT,
                      the second buffer and the port side of both mailboxes
pN_rst_n     south    all of port N (both its domains), and at the top port N's
                      descriptor queue, in-flight records, spine stages and the beat
                      state of its request and response channels
============ ======== ================================================================

Every reset must last at least 32 ``clk_core`` cycles and 16 ``pN_clk_rx_l``
cycles. The clocks keep running during a reset.

A burst that is running in a port filter when ``rst_core_n`` is asserted runs
to its end. Its seed still leaves on ``pN_seed``, but its DONE or ABORT
response is suppressed, so that no response of a burst from before the reset
reaches the restarted top.

``pN_rst_n`` does not disturb any other port. While port N is in reset, its
queued, in-flight and later descriptors are reported DROP_RESET, in the
order of the descriptors. A descriptor that finds the port's queue full is
reported DROP_FULL at once instead, which may overtake the reports of older
descriptors. The top sees the release of ``pN_rst_n`` through a two-flop
synchronizer, and a descriptor acts one cycle after its acceptance, from the
parser's register. A descriptor accepted at the first ``clk_core`` edge
after ``pN_rst_n`` rises at the pin is therefore still reported DROP_RESET,
and so is one accepted at the second edge when the synchronizer resolves
late. Later descriptors are handled normally. The port ignores ``rx_sob``
while it is in reset. The SRAM entries of port N's ONUs keep their last
written contents.

The filter constants of a port are cleared by ``pN_rst_n``. After
``rst_core_n`` the top's constants and inflation rates return to their
defaults (filter specification), and the first message that the top sends to
every port is a CFG with its constants. After ``pN_rst_n`` the first message
that the top sends to port N is a CFG with its current constants, so a port
never runs a burst with constants other than the top's. ``s_axis_tready``
is low during ``rst_core_n`` and for a few cycles after it (section 6.1).

2.1 Stopped port clock
----------------------

The top takes a port whose clock has stopped out of service, so that the
other seven ports and the MAC interface go on at their rates. A port is
taken as stopped in either of two cases:

* A CFG was sent to it and its request credit has not returned after 48
  ``clk_core`` cycles. A port takes a CFG at once, and its credit returns
  within about 28 cycles at the low rate.
* Its oldest descriptor in flight stays unanswered for 4,096 to 6,144
  ``clk_core`` cycles after bits [23:11] of the time count have moved past
  bits [23:11] of its grant start. A port answers within about 110 time
  units of the grant start, and at once with NO_BURST when a SET_TIME has
  moved the time count past the INIT's window.

The wait for an INIT's credit is not counted, because an INIT can wait in
the port behind a burst that runs on over ``rst_core_n``. The top
dispatches a port only while it holds that port's request credit and owes
it no CFG, so an INIT never waits in the top for a stopped port.

A stopped port is treated as a port held in reset (section 2) until its
``pN_rst_n`` is asserted. No message is sent to it, its CFG is not waited
for, and PORT_STATUS reads 00 for it. A DROP_RESET for a port whose
``pN_rst_n`` was not asserted is therefore the chip's sign that the port was
taken as stopped. While the stop is not yet found, the port's own
descriptors wait and later ones are dropped with DROP_FULL once its queue is
full, but no other port waits for it. A SET_FILTER that finds a stopped
port's CFG credit outstanding holds ``s_axis_tready`` low until the stop is
found (section 6.1).

A port whose ``pN_rst_n`` is released while its clock is stopped may be
found only by the second rule. The port side of its request mailbox is not
cleared without a clock, so the mailbox can return the credit of the first
CFG as if the port had taken it.

When the clock returns, the chip must assert ``pN_rst_n`` with the clocks
running, for the time that any reset needs. The reset clears the stopped
state, the port's remaining descriptors are reported DROP_RESET, and the
port takes its CFG and works normally again. Without that reset a stopped
port stays out of service, and a port whose clock returns before its reset
may run INITs whose descriptors were already reported.

3 Pins of aladfar_acq
=====================

The pins are listed in the following table. N runs from 0 to 7, west to east
on the north edge and in the same order on the south edge.

======================= ===== ====== ================ ==========================================
Pin                     Dir   Width  Clock            Function
======================= ===== ====== ================ ==========================================
pN_rx_sym               in    576    port N           24 symbols per cycle, lane i in [24i+23:24i]
pN_rx_valid             in    1      port N           high in every cycle of the preamble
pN_rx_sob               in    1      port N           marks the cycle of the first preamble symbol
pN_rx_sob_lane          in    5      port N           lane of the first symbol, 0 to 23
pN_clk_rx_h             in    1                       high-rate clock
pN_clk_rx_l             in    1                       low-rate clock
pN_seed                 out   128    port N           seed (section 5.3)
pN_seed_valid           out   1      port N           one-cycle pulse with each new seed
pN_rst_n                in    1      asynchronous     port reset
pN_scan_in              in    4      scan_clk         scan chain inputs of port N
pN_scan_out             out   4      scan_clk         scan chain outputs of port N
clk_core                in    1                       core clock, south edge centre
rst_core_n              in    1      asynchronous     core reset
s_axis_tdata            in    64     clk_core         descriptors and configuration
s_axis_tvalid           in    1      clk_core
s_axis_tlast            in    1      clk_core         last beat of a packet
s_axis_tready           out   1      clk_core
m_axis_tdata            out   32     clk_core         status reports
m_axis_tvalid           out   1      clk_core
m_axis_tready           in    1      clk_core
scan_clk                in    1                       scan shift clock
scan_en                 in    1      static in func.  scan shift enable
test_mode               in    1      static           selects scan_clk for every register but the
                                                         select chains of the glitch-free muxes
scan_in                 in    4      scan_clk         scan chain inputs of the top
scan_out                out   4      scan_clk         scan chain outputs of the top
======================= ===== ====== ================ ==========================================

Functional operation needs ``test_mode`` and ``scan_en`` low. ``pN_seed`` and
``pN_seed_valid`` are launched by the port clock of port N. ``pN_rx_*`` are
sampled by it.

4 Symbols and bursts
====================

4.1 Symbol format
-----------------

A symbol is 24 bits. Each field is a signed 6-bit two's complement number,
as the following table shows.

======== ====================
Bits     Field
======== ====================
[23:18]  X polarization, I
[17:12]  X polarization, Q
[11:6]   Y polarization, I
[5:0]    Y polarization, Q
======== ====================

Lane i of a cycle is ``rx_sym[24i+23:24i]``, and lane 0 holds the earliest
symbol of the cycle. The front end scales the signal so that an ideal
constellation point has components of magnitude 12.

4.2 Preamble
------------

A burst begins with a preamble of 1,024 symbols. The cycle that holds
preamble symbol 0 has ``rx_sob`` high and gives its lane on
``rx_sob_lane``. Symbol k then lies in lane ``(lane + k) mod 24`` of the
cycle ``floor((lane + k) / 24)`` cycles after the marked one. ``rx_valid`` is
high in every cycle that holds a preamble symbol, the marked cycle included.
A low ``rx_valid`` in any of these cycles is a gap, and the burst is aborted
(section 5.2). ``rx_valid`` outside the preamble is not used.

The port captures symbols 0, 64, 128, ..., 960 (captured symbol j is
preamble symbol 64j). The transmitted value of captured symbol j is a
dual-polarization QPSK point whose signs are given by the following table, as
bits [3:0] = signs of XI, XQ, YI, YQ, where a 1 is negative.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
j=0   1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
0x0   0x9   0x6   0xF   0x3   0xC   0x5   0xA   0x1   0xE   0x7   0x8   0x4   0xB   0x2   0xD
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The other preamble symbols are not used.

4.3 Grant window
----------------

Every INIT names the start of its grant in units of the time count (section
7.1). A marker is taken only while an INIT is armed and the port's time
count ``t`` satisfies ``-4 <= (t - start) <= 4``, computed as a signed
24-bit difference. An armed INIT whose window has passed
(``(t - start)`` from 5 to 2^23 - 1) with no marker ends with NO_BURST. A
marker outside the window of the armed INIT, or with no INIT armed, is
ignored.

The port's time count lags the top's. On ``clk_core`` the count passes the
spine stage (ports 0, 1, 6 and 7 only) and the partition's input and
Gray-code registers. In the port domain it passes a two-flop synchronizer,
two conversion registers and two difference registers, and the window flags
take effect only when two samples in a row agree. The flags therefore follow
the top's count by at most 3 ``clk_core`` cycles and 8 port cycles, and a
marker at the pins is judged against a count at most 3 ``clk_core`` cycles
and 7 port cycles old. A synchronizer that resolves late adds one port
cycle.

5 Port behaviour
================

5.1 Normal operation
--------------------

A port holds at most two INITs: the armed one and one in the second buffer.
An INIT that reaches an idle port is armed at once. An INIT that arrives
while a burst runs waits in the second buffer and is armed when the port
becomes idle, which is when the seed and the response of the running burst
have left.

When an INIT is armed the port compares its rate with the active clock. If
they differ, the glitch-free multiplexer is switched before the window can
be used. The switch takes at most 9 ns. During it the port clock stops for
up to two periods of the slower clock and never has a high or low phase
shorter than 470 ps.

The input register's clock gate opens when an INIT is armed, so that the
marked cycle itself is captured, and closes after captured symbol 15. An INIT
is armed while it waits for its marker. Once the marker is taken it becomes
the running burst. The 16 captured symbols are taken as they pass, and the
filter makes one full update for each. After the 16th update the seed is
formed and leaves on ``pN_seed`` with a one-cycle ``pN_seed_valid``. The
seed stays on ``pN_seed`` until the next seed or ``pN_rst_n``, which clears
it to zero. The port then sends DONE with the posterior in the saved format.

``pN_seed_valid`` rises at most 800 port cycles after the cycle in which
``pN_rx_sob`` was high at the pins. The port is idle again at most 784 port
cycles after that cycle. Bursts of one port may start every 800 port
cycles, in cycles of the earlier burst's rate, counted between markers at
the pins.

5.2 Abort and no burst
----------------------

A gap in ``rx_valid`` during the preamble stops the filter. No seed leaves,
and the port sends ABORT. An armed INIT whose window passes ends in
NO_BURST. Each INIT ends in exactly one response of DONE, ABORT or NO_BURST,
except when a reset removes it (section 2).

5.3 Seed format
---------------

The seed is given in the following table. The Jones matrix
``J = [[j11, j12], [j21, j22]]`` is that of section 2 of the filter
specification, without the common phase. Each element is a signed 12-bit
number with 10 fraction bits.

=========== ======================================================================
Bits        Field
=========== ======================================================================
[127:116]   j11, real part
[115:104]   j11, imaginary part
[103:92]    j12, real part
[91:80]     j12, imaginary part
[79:68]     j21, real part
[67:56]     j21, imaginary part
[55:44]     j22, real part
[43:32]     j22, imaginary part
[31:20]     carrier phase at captured symbol 15, unsigned, units of 2^-12 turn
[19:4]      frequency offset per symbol of the active rate, signed, 2^-22 turn
[3:0]       quality code (filter specification)
=========== ======================================================================

5.4 Rate
--------

The frequency is kept and saved in turns per high-rate symbol. At low rate
the port scales it to the low-rate symbol for the time update and for the
seed. The frequency fields and the phase ambiguity of the captured step
(half a turn per 64 symbols) both limit the offset to 1/128 turn per symbol
of the active rate, about 199 MHz at high rate and 99.6 MHz at low rate.

A first contact from the default prior finds a much smaller offset. The
following table gives the offsets found, measured with ``python3 -m
model.first_contact`` at a noise of 0.8 LSB per component, for a channel at
the prior's polarization and phase with one draw of the noise and for 40
random channels. A frequency counts as found when the seed's frequency is
within 2^-12 turn per symbol of the offset.

=================== ========== ========== ================== ==================
Offset              High rate  Low rate   Prior's channel,   Random channels
(turn per symbol)   (MHz)      (MHz)      high and low       found, high and low
=================== ========== ========== ================== ==================
0                   0          0          found, found       35, 33
0.001               25.5       12.8       found, found       26, 25
0.002               51.0       25.5       found, found       7, 13
0.0025              63.8       31.9       missed, found      2, 5
0.003               76.5       38.2       missed, missed     0, 2
0.004               102.0      51.0       missed, missed     0, 0
=================== ========== ========== ================== ==================

At the prior's channel the quality code is 7 to 10 when the frequency is
found and 4 to 6 when it is missed, depending on the noise. At 0.003 turn
per symbol at low rate about two draws of the noise in a hundred find the
frequency, with a code of 4 to 7. No first contact finds 0.005 or 0.007
turn per symbol.

6 MAC interface
===============

6.1 s_axis packets
------------------

Each packet is one or two 64-bit beats, with ``s_axis_tlast`` on its last
beat. A beat is transferred at a rising edge of ``clk_core`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and a report likewise
on ``m_axis``. Bits [63:60] of the first beat give the type. Fields not listed must
be zero and are ignored. The packets are listed in the following table.

====== =============== ===== ====================================================================
Type   Name            Beats Fields of beat 0 (and beat 1)
====== =============== ===== ====================================================================
1      DESCRIPTOR      1     [59:57] port, [56:50] ONU, [49] rate (1 = low), [23:0] grant start
2      SET_TIME        1     [23:0] new time count
3      SET_INFLATION   1     [49:0] five inflation rates (section 7.3)
4      SET_FILTER      2     beat 0 [17:0] R; beat 1 [47:32] Q angle, [31:16] Q phase, [15:0] Q freq
5      QUERY           1     none
====== =============== ===== ====================================================================

A packet whose ``tlast`` does not fall on its last beat, or whose type is
not listed, is discarded up to and including the beat with ``tlast``, and a
MALFORMED report is sent.

Descriptors come in order of grant start across all ports, at least 256
``clk_core`` cycles ahead of the grant start, and at most four are
outstanding for a port beyond its running burst. The grant starts of one
port are at least 800 port cycles apart, in cycles of the earlier grant's
rate (50 time-count steps after a high-rate grant, 100 after a low-rate
one), whether or not the ONU sends. ``s_axis_tready`` is never held low
because a port's queue is full: such a descriptor is dropped at once and
reported as DROP_FULL.

SET_FILTER sets the filter constants of all eight ports, and SET_INFLATION
sets the inflation rates. An R below 737 is raised to 737, the smallest R
for which the filter specification claims positive variances, and a CLAMPED
report gives the R that was sent. The report is queued when the new
constants take effect. The MAC sends either only while no descriptor is
outstanding. A burst whose descriptor was outstanding when one of them
arrived may use the old or the new values. SET_TIME sets the time count in
the cycle after the packet is accepted. A QUERY is answered with a
PORT_STATUS report.

``s_axis_tready`` is low only in the following cases:

* while ``rst_core_n`` is low and for 4 cycles after its synchronized
  release,
* from the cycle after the last beat of a SET_FILTER is accepted until its
  CFG has gone to every port that is not in reset or stopped, which takes 6
  cycles when every port holds its request credit,
* between the two beats of a SET_FILTER, while a CFG that a port is owed
  after ``rst_core_n`` or its ``pN_rst_n`` has not yet gone out (up to 10
  cycles for a SET_FILTER sent as soon as ``s_axis_tready`` rises after
  ``rst_core_n``).

With the MAC keeping to the rules of this section, no low outside
``rst_core_n`` lasts more than 50 cycles. The longest is a SET_FILTER whose
CFG finds the credit of a stopped port outstanding, which waits until the
port is taken as stopped (section 2.1).

6.2 Status reports
------------------

Every report is one 32-bit beat on ``m_axis`` with ``tvalid`` and ``tready``.
Its fields are given in the following table.

=========== =============================================================
Bits        Field
=========== =============================================================
[31:28]     code (following table)
[27:25]     port
[24:18]     ONU
[17:16]     zero
[15:0]      information
=========== =============================================================

The codes are listed in the following table.

===== ============ ==================================================================
Code  Name         Information
===== ============ ==================================================================
1     DONE         quality of the burst (filter specification)
2     ABORT        zero
3     NO_BURST     zero
4     DROP_FULL    zero: the descriptor found its port's queue full
5     DROP_RESET   zero: the descriptor was queued or in flight at a port reset,
                   or arrived while its port was in reset or stopped (sections 2
                   and 2.1)
6     LOST         number of reports lost since the last LOST report, saturating;
                   port and ONU fields are zero
7     PORT_STATUS  two bits a port, port N at [2N+1:2N]: bit 0 low rate active,
                   bit 1 busy (an INIT armed, or a burst whose seed and response
                   have not yet left); both bits 00 while the port is in reset or
                   taken as stopped; port and ONU fields are zero
8     MALFORMED    type field of the discarded packet; port and ONU fields are zero
9     CLAMPED      R of a SET_FILTER that was below 737 and was raised to 737;
                   port and ONU fields are zero
===== ============ ==================================================================

Every accepted descriptor gives exactly one report of DONE, ABORT, NO_BURST,
DROP_FULL or DROP_RESET, unless ``rst_core_n`` removes it or the report is
lost. The reports of one port come in the order of its descriptors, except
DROP_FULL, which is reported at once and may overtake the reports of older
descriptors of that port. Reports of different ports may come in any order.

The largest delays from an event to the queueing of its report in the
status queue, ahead of any ``m_axis`` back-pressure, are given in the
following table in ``clk_core`` cycles. They hold with every synchronizer
resolving at its first edge, and a late one adds a cycle of its own clock.
W is the wait for the state engine's scan to reach the port. The scan
visits the ports in turn, one a cycle, and stays on a port for one cycle
for each report or retirement it makes there, six cycles for each INIT it
reads and nine for an age-sweep step (one each 1,024 cycles). With no other
port at work W is at most 7, or 16 when an age-sweep step falls into the
wait.

========================================== ============ ========== ==========
From                                       Report       High rate  Low rate
========================================== ============ ========== ==========
descriptor accepted, its queue full        DROP_FULL    2          2
descriptor accepted, its port in reset     DROP_RESET   3 + W      3 + W
rise of ``pN_seed_valid``                  DONE         13 + W     15 + W
first cycle of a gap in ``pN_rx_valid``    ABORT        10 + W     13 + W
window passed at the port (section 4.3)    NO_BURST     9 + W      11 + W
========================================== ============ ========== ==========

A DROP_RESET also waits one cycle for each older descriptor of its port
that is still to be reported. Responses are not retired during the SRAM
clear after ``rst_core_n``, and a response that closely follows the port's
previous one also waits for the retirement of that one.

The status queue holds 16 reports. Retirement of a response and its SRAM
write-back never wait for the status queue. A report that finds the queue
full is discarded and counted. When the queue has room again and the count
is not zero, a LOST report with the count is queued ahead of the next
report, and the count restarts at zero.

7 Top behaviour
===============

7.1 Time count
--------------

The time count is a 24-bit counter on ``clk_core`` that advances by one
every 16 cycles. It starts at zero after ``rst_core_n``. SET_TIME loads it
and restarts its 16-cycle prescaler.

7.2 Saved state
---------------

Each ONU has one 128-bit word, as the following table shows. ONU ``o`` of
port ``p`` lies in SRAM ``floor(p / 2)`` at address ``{p[0], o[6:0]}``.

=========== ===================================================================
Bits        Field
=========== ===================================================================
[127]       valid
[126:114]   last seen, bits [23:11] of the grant start of the saved burst
[113:102]   angle theta, unsigned, 2^-12 turn
[101:90]    angle psi, unsigned, 2^-12 turn
[89:78]     angle chi, unsigned, 2^-12 turn
[77:66]     phase, unsigned, 2^-12 turn
[65:50]     frequency, signed, 2^-22 turn per high-rate symbol
[49:40]     variance of theta, 10-bit floating point
[39:30]     variance of psi
[29:20]     variance of chi
[19:10]     variance of phase
[9:0]       variance of frequency
=========== ===================================================================

The 10-bit floating-point format and the scale of each variance are given in
the filter specification.

7.3 Prior and inflation
-----------------------

The prior of a burst is its ONU's saved word as left by the last DONE of
that ONU, with each variance increased by the inflation. The gap is
``g = (start[23:11] - last_seen) mod 2^13``. When the word is not valid, or
``g >= 2^12``, the burst starts from the default prior of the filter
specification and no inflation is added. Otherwise the increment of
variance i is ``q_i * g``, with ``q_i`` the inflation rate of SET_INFLATION
(same field order as the saved variances). The increments are added to the
saved variances in the port.

A variance, a rate and an increment use one 10-bit floating-point format,
with exponent ``e = [9:5]`` and mantissa ``m = [4:0]``. Its value is zero for
``e = 0`` and ``(32 + m) * 2^(e - 6)`` otherwise, in units of the least
significant bit of that variance in the filter (filter specification). The
increment is formed from ``P = (32 + m_q) * g``, an integer below 2^18. For
``g = 0`` the increment is zero (``e = 0``, ``m = 0``). Otherwise, with ``b``
the position of the leading one of ``P``, the increment has
``m = P[b-1:b-5]`` (the lower bits are dropped) and ``e = e_q + b - 5``, and
an exponent above 31 gives ``e = 31``, ``m = 31``. A rate with ``e_q = 0``
gives a zero increment. After ``rst_core_n`` every rate is zero.

The outcome is the same whatever the timing of descriptors. When the ONU's
previous burst is the port's immediately preceding INIT and its response has
not yet retired, the INIT is sent chained: the port takes its own posterior,
rounded to the saved format, in place of the SRAM word, or the SRAM word in
the INIT if the previous burst ended in ABORT or NO_BURST. The SRAM word of
a chained INIT is read only after every earlier write-back to that entry has
retired. In every other case the SRAM read waits until any write-back to
that entry has retired.

An INIT therefore carries two sets of increments. The SRAM increments belong
to the SRAM word, with the gap from its last-seen field, and are zero when
the word is sent not valid. The chain increments belong to the port's own
posterior, with the gap ``(start[23:11] - previous_start[23:11]) mod 2^13``
from the grant start of the immediately preceding INIT, and are zero in an
INIT that is not chained. The port uses the set that belongs to the prior it
takes. The top sends the SRAM word with its valid bit clear when the word is
not valid or its gap is ``2^12`` or more.

7.4 Clear and age sweep
-----------------------

After ``rst_core_n`` the four SRAMs are cleared in parallel, one address a
cycle, in 256 cycles. A read at or above the clear pointer returns an
all-zero word (not valid) at once.

The age sweep visits one entry of every SRAM each 1,024 cycles. An entry
that is valid with a gap of ``2^12`` or more against the current time count
is written back with its valid bit clear. The read and the write of one
sweep step follow each other on the macro with no other access between them,
and an entry with a burst in flight is skipped. While the time count only
advances, such an entry is already treated as not valid (section 7.3), so
the sweep changes no result and only keeps the 13-bit field from wrapping.
SET_TIME can bring a gap back. After a SET_TIME takes an entry's gap to
``2^12`` or more, a later SET_TIME that brings the gap back below ``2^12``
finds the entry valid only if the sweep has not yet visited it. The sweep
visits every entry within 256 x 1,024 cycles.

8 Port partition pins
=====================

``acq_port`` has the pins of the following table. Every pin but the clocks
and resets is registered at the partition boundary.

================= ===== ====== ============ ====================================================
Pin               Dir   Width  Clock        Function
================= ===== ====== ============ ====================================================
clk_rx_h          in    1                   high-rate clock
clk_rx_l          in    1                   low-rate clock
clk_core          in    1                   core clock
scan_clk          in    1                   scan clock
rst_n             in    1      async        port reset
rst_core_n        in    1      async        core reset
test_mode         in    1      static
scan_en           in    1      static
scan_in           in    4      scan_clk     chains 0 to 2 port clock, chain 3 core clock
scan_out          out   4      scan_clk
rx_sym            in    576    port         as pN_rx_sym
rx_valid          in    1      port
rx_sob            in    1      port
rx_sob_lane       in    5      port
seed              out   128    port
seed_valid        out   1      port
time_count        in    24     clk_core     binary time count of the top
req_valid         in    1      clk_core     request beat
req_data          in    32     clk_core
req_credit        out   1      clk_core     one-cycle pulse: one message buffer freed
rsp_valid         out   1      clk_core     response beat
rsp_data          out   32     clk_core
rsp_credit        in    1      clk_core     one-cycle pulse: one response buffer freed
port_status       out   2      clk_core     bit 0 low rate active, bit 1 busy
================= ===== ====== ============ ====================================================

8.1 Channels
------------

Both channels carry messages of 32-bit beats, one beat a cycle, with no gap
between the beats of a message. Bits [31:28] of the first beat give the type
and bits [27:24] the number of beats that follow.

The sender of each channel holds credits, one for each free message buffer
at the receiver. It sends a message only with a credit, and the receiver
returns the credit with a one-cycle pulse when the buffer is free again. The
receiver of the request channel (the port) has one message buffer, and the
receiver of the response channel (the top) has one message buffer for each
port. A sender's credit count is zero while either reset is active. A
receiver sends its first credit 8 cycles after it sees both resets
released, so that the sender is out of reset before the credit arrives.

The request messages are listed in the following table.

====== ====== ======= ===================================================================
Type   Name   Length  Beats
====== ====== ======= ===================================================================
1      INIT   9       0: [23:22] tag, [21] chain, [20] rate (1 = low);
                      1: [23:0] grant start;
                      2 to 5: SRAM prior word [127:96], [95:64], [63:32], [31:0];
                      6: SRAM increments [49:18]; 7: [17:0] SRAM increments [17:0];
                      8: chain increments [49:18]; 9: [17:0] chain increments [17:0]
2      CFG    2       1: [17:0] R; 2: [31:16] Q angle, [15:0] Q phase;
                      the Q freq rides in beat 0 [15:0]
====== ====== ======= ===================================================================

The response messages are listed in the following table.

====== ========== ======= ===============================================================
Type   Name       Length  Beats
====== ========== ======= ===============================================================
1      DONE       4       0: [23:22] tag, [15:0] quality;
                          1 to 4: posterior saved word [127:96] to [31:0]
2      ABORT      0       0: [23:22] tag
3      NO_BURST   0       0: [23:22] tag
====== ========== ======= ===============================================================

The top holds at most two INITs in flight at a port (the armed or running
one and one more), so a message seldom waits long in the port's message
buffer. A CFG is taken at once. An INIT waits while both INIT buffers of the
port are full, which happens when a burst from before ``rst_core_n`` runs on. The top gives each INIT of a port the next 2-bit tag of that port. A
response carries its INIT's tag. The top retires a response only against
the oldest in-flight record of the port with the same tag, and discards a
response whose tag does not match.

The posterior word of DONE has the valid bit set and the last-seen field
equal to bits [23:11] of its INIT's grant start.
