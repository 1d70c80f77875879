.. ============================================================================
.. filter.rst : port filter arithmetic, formats and schedule
.. ============================================================================

==========================
Aladfar-ACQ port filter
==========================

1 Design
========

Each port runs a five-state extended Kalman filter over the 16 captured
preamble symbols of a burst. The state holds three polarization angles
(theta, psi, chi), the carrier phase phi and the frequency offset omega. The
filter makes one full update per captured symbol: a time update, then the
four real measurements of the symbol (XI, XQ, YI, YQ) as four sequential
scalar updates with one linearization per symbol. All arithmetic is fixed
point with 18-bit words. The reference model (``model/filter.py``) executes
the dataflow graph of one update (``model/dfg.py``) with the operations of
``model/arith.py``, and the hardware executes the same graph from a
generated schedule, so that both agree bit for bit.

A number below is an integer ``n`` that stands for ``n * 2^E``. Every word
is signed two's complement. The operations round half up and saturate to
the 18-bit range unless this document says otherwise.

2 Measurement model
===================

The received symbol is ``r = A * exp(j*phi) * J * s`` with ``A = 12``,
``s = (sx, sy)`` the known QPSK point of captured symbol k (interface
specification, section 4.2, ``+-1 +-j``) and the Jones matrix::

    J = [[ cos(theta) e^{j psi},  -sin(theta) e^{j chi} ],
         [ sin(theta) e^{-j chi},  cos(theta) e^{-j psi} ]]

With the angle sums ``a1 = phi+psi``, ``a2 = phi+chi``, ``a3 = phi-chi``,
``a4 = phi-psi`` and ``u1 = e^{j a1} sx``, ``u2 = e^{j a2} sy``,
``u3 = e^{j a3} sx``, ``u4 = e^{j a4} sy`` (sign changes only), the model is
``rx = p1 - p2`` and ``ry = p3 + p4`` with ``p1 = A cos(theta) u1``,
``p2 = A sin(theta) u2``, ``p3 = A sin(theta) u3``, ``p4 = A cos(theta) u4``.
The theta derivatives use ``q1 = A sin(theta) u1``, ``q2 = A cos(theta) u2``,
``q3 = A cos(theta) u3``, ``q4 = A sin(theta) u4``. The Jacobian per radian
is given in the following table (Re and Im parts of the complex entries
give the I and Q rows). Omega does not enter the measurement.

======== ================== ============ ============ ==========================
Rows     theta              psi          chi          phi
======== ================== ============ ============ ==========================
XI, XQ   ``-(q1 + q2)``     ``j p1``     ``-j p2``    ``j (p1 - p2)`` = psi + chi
YI, YQ   ``q3 - q4``        ``-j p4``    ``-j p3``    ``j (p3 + p4)`` = -(psi + chi)
======== ================== ============ ============ ==========================

The phi column is the sum of the psi and chi columns for the X rows and its
negative for the Y rows. The filter uses this to form ``G = P H'`` and
``C = H G + R`` with three products an entry instead of four. Note that
``(phi, psi, chi)`` and ``(phi + 1/2, psi + 1/2, chi + 1/2)`` give the same
received signal, so the filter may settle on either.

3 State and covariance formats
==============================

3.1 State
---------

The state words are given in the following table.

========= ============ =============================================== =============
State     Register     Format                                          Arithmetic
========= ============ =============================================== =============
theta     x0           turns, E = -18                                  modulo 2^18
psi       x1           turns, E = -18                                  modulo 2^18
chi       x2           turns, E = -18                                  modulo 2^18
phi       x3           turns, E = -18                                  modulo 2^18
omega     x4           turns per high-rate symbol, E = -24             saturating
========= ============ =============================================== =============

3.2 Covariance and scale step
-----------------------------

The covariance is held in radians as 15 words ``Pt[i][j]`` (upper
triangle) together with a scale step ``h`` from 0 to 7 that is common to all
entries::

    P[i][j] = Pt[i][j] * 4^-h * 2^(e_i + e_j)       e = -9 for the angles, -16 for omega

The covariance unit of a state is ``2^(2 e_i) * 4^-7``, the least
significant bit of its variance at ``h = 7``. It is also the unit of the
saved 10-bit float of that state. The units are given in the following
table.

========= ======================== =====================================
State     Unit of the variance     Default prior (Pt at h = 0)
========= ======================== =====================================
angles    2^-32 rad^2              49152 (0.1875 rad^2, 0.43 rad)
omega     2^-46 (rad/symbol)^2     842 (uniform in +-2^-13 turn/symbol)
========= ======================== =====================================

The scale step keeps the covariance words near full scale while the
variances fall by up to 15 bits in a burst. It enters only the constants
(section 4): the measurement side works with ``C^ = C * 4^h``, so that the
gain, the state update and the covariance update have no shift that
depends on h.

At the start of every update but the first, the filter takes one scale step
(``rho = 1``) when ``h < 7``, ``Rh < 2^15`` and every diagonal word that the
time update would give at the present step is below 2^13. These words are
the exact sums before rounding, with the constants at the present h and the
t of section 5.2::

    D_ii = Pt_ii + Qa                          angles, i = 0 to 2
    D_33 = Pt_33 + 2t Pt_34 + t^2 Pt_44 + Qp   phase
    D_44 = Pt_44 + Qw                          frequency

All 15 covariance words are then shifted left by 2 in the time update and h
grows by 1.

The limit follows from the range of the time-updated words ``T`` and of
the covariance sums ``T_j1 +- T_j3`` that G reads (section 5.2). After a
step every time-updated diagonal word is ``4 D_ii < 2^15``. For a positive
semidefinite covariance ``|T_ij| <= sqrt(T_ii T_jj)``, so every
time-updated word is then below 2^15 and every sum below 2^16, a quarter
and a half of the word range. This margin is kept for the updates without a
step that follow, in which the phase variance grows by
``2t Pt_34 + t^2 Pt_44 + Qp`` an update while the frequency is poorly
known. A limit of 2^14 would let a single step take the sums to the end of
their range. Because ``Qx <= D_ii``, a step also needs ``Qx < 2^13``, so
every process-noise constant stays below 2^15 at a scale step reached by
steps, and the prior load (section 6.1) limits h in the same way. With the
reset constants no step beyond 5 is taken, where ``Qp`` is 16384 (at
``h = 7`` it would be 2^18). ``Rh < 2^15`` keeps ``Rh`` in range after the
step.

3.3 Floors
----------

Diagonal covariance words are floored at 64 after the update, and a pivot is
floored at 256 at the input of the reciprocal. Since a pivot is never below
the scaled noise ``Rh`` in exact arithmetic, the pivot floor only acts on
rounding, and for the first updates of a first contact, where it limits the
measurement weight to that of a noise of 8 LSB^2.

4 Configuration constants
=========================

The constants come from SET_FILTER and are given in the following table.
The filter uses them as ``Rh = sat(cfg_r * 4^h / 2^8)`` and
``Qx = sat(cfg_q_x * 4^h / 2^8)`` (rounded half up).

=============== ====== ================================================ =========
Constant        Bits   Meaning, scale                                   Reset
=============== ====== ================================================ =========
cfg_r           18     measurement noise variance, 2^-13 LSB^2          8192
cfg_q_angle     16     angle random walk per update, 2^-26 rad^2        64
cfg_q_phase     16     phase random walk per update, 2^-26 rad^2        4096
cfg_q_freq      16     frequency random walk per update,                16
                       2^-40 (rad/symbol)^2
=============== ====== ================================================ =========

5 Update equations
==================

5.1 Operations
--------------

The graph has four kinds of operation, given in the following table.

========== ========================================================= =========
Operation  Result                                                    Latency
========== ========================================================= =========
mul        ``sat(round(a * b / 2^S))``, S fixed per operation        2
add        ``round(sum of +-v_i * 2^s_i)``, up to 4 operands,        1
           saturating or modulo 2^18, optional floor
recip      ``T[i] >> (b - 8)`` truncated, section 5.4                2
sincos     cos and sin from a quarter-wave table, section 5.5        2
========== ========================================================= =========

Operand shifts ``s_i`` run from -7 to 0. The sum is exact before the one
rounding. An operand sign may follow a sign bit of the preamble symbol, an
operand shift may grow by ``rate_low`` (T = 128), and operands of the time
update are zero in the first update. For the scale step, the exact sum of a
time update is multiplied by ``4^rho`` before rounding.

5.2 Order of one update
-----------------------

One update j executes these steps in graph order (``model/dfg.py`` holds
every operation and its shift):

1. Time update, omitted in update 0 (the prior is the state at captured
   symbol 0): ``phi += t' omega`` with ``t' = 1`` (high rate) or 2 (low
   rate), and ``Pt = 4^rho (F Pt F' + Q)`` with ``t = 1/2`` or 1 in the
   scaled units (``Pt33 += 2t Pt34 + t^2 Pt44 + Qp``, ``Pt_i3 += t Pt_i4``,
   ``Pt_ii += Qa`` or ``Qw``). Q uses h before the step, Rh after it.
2. Angle sums a1 to a4 from the time-updated phase, then sin and cos of
   theta and of a1 to a4 (E = -16), ``A cos(theta)`` and ``A sin(theta)``
   (E = -13), the u values (E = -16) and the 16 products p, q (E = -12).
3. Innovations ``nu = y - h`` (E = -11) from the symbol word, scaled
   innovations ``nh = nu / 2pi`` (E = -13, constant 41722 at E = -18), the
   quality sum, and the theta column of H.
4. ``G = Pt H'`` (5 x 4, E = 7) and ``C^ = H G + Rh`` (4 x 4, E = 13).
5. Four scalar steps k = 0 to 3 on the copies of C^, G and nh:
   ``inv_k = recip(C^kk)``, ``f_km = C^km inv_k`` (E = -12),
   ``C^mn -= C^km f_kn``, ``nh_m -= f_km nh_k``, ``G_m -= G_k f_km`` for
   m, n > k, and ``K_k = G_k inv_k`` (E = -21).
6. ``x += sum_k K_k nh_k`` in two adds (first three terms, then the last),
   the omega term scaled by 2^-7, and ``Pt_ij -= sum_k K_ik G_jk`` in the
   same way, the last add of a diagonal word with the floor.

The products ``K_ik G_jk`` are taken with i <= j only, so the stored
covariance stays symmetric by construction.

5.3 Quality
-----------

Every update adds the sum of the four absolute innovations to a running
word: ``qacc = round(qacc / 2 + sum |nu_m| / 2^7)``, so ``qacc`` is in
units of 2^-4 LSB and weights recent symbols most. The 16-bit quality of
DONE is ``qacc`` after update 15, and the 4-bit quality code of the seed is
``min(15, max(0, 16 - bitlength(quality)))`` (15 is the best fit).

5.4 Reciprocal
--------------

The pivot ``c = max(C^kk, 256)`` has its leading one at b (8 to 16). The
table index is ``i = (c >> (b - 8)) & 255``, the table entry
``T[i] = floor(2^26 / (514 + 2i))``, and the result
``inv = floor(T[i] / 2^(b-8))`` at E = -38.

The pivot lies in the bin ``[(256 + i) 2^(b-8), (257 + i) 2^(b-8))``, and
the entry is 2^25 over the top of that bin, rounded down, so ``inv`` never
exceeds ``2^25 / c``. It is at most 0.56 % below it, and 0.23 % on average
over the pivots 256 to 131071. A scalar step uses the same ``inv_k`` for
``f_km`` and ``K_k``, and through them for every change of C^, G, nh and
Pt. Apart from the rounding of its products it is therefore the exact step
for the pivot ``2^25 / inv_k >= c``, which is the decorrelated measurement k
with its noise raised by ``2^25 / inv_k - c``. The subtracted term
``K_k G_k'`` never exceeds the exact one, and the covariance stays positive
semidefinite. The pivot floor acts in the same way. A table taken at the
middle of each bin and rounded to nearest overestimates ``1/c`` by up to
0.2 %, which is enough to take a variance below zero when one update
removes nearly all of it (section 9).

5.5 Sine and cosine
-------------------

The table holds ``S[k] = min(65535, round(65536 sin(2 pi (k + 0.5) / 1024)))``
for k = 0 to 255. An angle uses its bits [17:8] as index n: the quadrant
is ``n[9:8]``, and ``sin = S[k]``, ``S[255-k]``, ``-S[k]``, ``-S[255-k]``
for quadrants 0 to 3 with ``k = n[7:0]``. The cosine is the sine of
``n + 256``.

6 Saved-format conversions
==========================

6.1 Prior load
--------------

When the valid bit of the prior word is 0, the filter starts from the
default prior: theta = 1/8 turn, all other states zero, the diagonal of
section 3.2, off-diagonal words zero, h = 0. The increments are ignored.

Otherwise the angles are the saved 12-bit fields shifted left by 6, omega
is the saved 16-bit field shifted left by 2, and the scale step is
``h = min((29 - E) / 2, h_Q)`` (rounded down, 0 when E > 29) with E the
largest exponent among the five saved variances and the five increments.
``h_Q`` is the largest step from 0 to 7 at which ``Qa``, ``Qp`` and ``Qw``
are all below 2^15 (section 3.2). From step 4 on a constant is
``cfg_q * 2^(2h - 8)``, so ``h_Q`` is the largest h with every ``cfg_q_x``
below ``2^(23 - 2h)``, and the steps up to 3 always qualify. With the reset
constants ``h_Q`` is 5.
Each diagonal word is ``max(64, min(D, sat(F(v) + F(d))))`` with ``F`` the
exact value ``(32 + m) 2^(e - 6)`` converted to ``Pt`` as
``round((32 + m) * 2^(e - 20 + 2h))`` (zero for e = 0) and ``D`` the default
prior of the state at h, ``sat(Pt_default * 4^h)``. The off-diagonal words
are zero and ``qacc`` starts at zero.

The core computes h in the start cycle from the prior word, the increments
and the configuration inputs. It then loads the diagonal words
one a cycle in two steps, the conversions ``F`` and then the saturated sum
with the limits ``D`` and 64, in the six cycles after start.

6.2 Posterior word
------------------

The posterior word holds the angles and the phase rounded to 12 bits,
``((x + 32) >> 6) mod 4096``, the frequency ``sat16(round(x4 / 4))`` and
each variance ``Pt_ii * 4^(7 - h)`` (an integer of the unit of section 3.2)
rounded half up to the 10-bit float: with b the leading one,
``m = round(v / 2^(b-5)) - 32`` and ``e = b + 1``, a mantissa carry moving
to the next exponent and an exponent above 31 saturating to ``e = 31``,
``m = 31``.

7 Seed formation
================

After update 15 the seed is formed from the posterior. The Jones matrix
uses sin and cos of theta, psi and chi (section 5.5) and four products at
E = -10: ``cc = cos(theta) cos(psi)``, ``cs = cos(theta) sin(psi)``,
``sc = sin(theta) cos(chi)``, ``ss = sin(theta) sin(chi)``. The seed fields
are given in the following table.

=========== =========================================================
Field       Value
=========== =========================================================
j11         (cc, cs)
j12         (-sc, -ss)
j21         (sc, -ss)
j22         (cc, -cs)
phase       ``((x3 + 32) >> 6) mod 4096``, the phase at captured symbol 15
frequency   ``sat16(round(x4 / 4))`` at high rate,
            ``sat16(round(x4 / 2))`` at low rate
quality     quality code of section 5.3
=========== =========================================================

8 Schedule
==========

8.1 Units and latencies
-----------------------

The datapath has N_MUL multipliers, five adders, one reciprocal unit and
one sine and cosine unit. A product and a table result are ready two
cycles after issue (operand register, unit), a sum one cycle after. Every
unit writes its own bank of registers, and the state words (x, Pt, qacc)
are written only by the final adds, each by one fixed adder. The list
scheduler (``model/schedule.py``) places the operations of one update by
longest path to the end. A time update add and a C add read the covariance
and the constants no earlier than cycle 1, because the scale step is
decided in cycle 0 and the constants follow it one cycle later. The symbol
words are held at the exponent of the innovations, ``y * 2^11``.

After placement, the operations of every cycle are bound again to the units
of their kind, and the operands of each product or sum are put in the order
that adds the fewest new sources to the operand ports. The registers of a
bank are then allocated by linear scan, a value going to the free register
whose earlier values were read by the most of its own ports. Twelve rounds
of this are run and the best is kept. A local search with a fixed seed then
moves single operations to another unit of their cycle or to another
operand order, and keeps a move that does not add port inputs. Issue
cycles, and with them the slot, do not change.

The control tables ``rtl/port/ekf_ucode_pkg.sv`` are generated from the
schedules of the update and the seed by ``model/gen_ucode.py``. The seed
rows follow the update rows, and each port has its own list of sources,
add shifts and product shifts, so that its control fields are indexes into
short lists.

8.2 Result
----------

The schedule of one update for each number of multipliers is given in the
following table (five adders). Registers count the state words and every
bank. Fan-in is the largest number of distinct registers read by one
operand port, and port inputs are the sum of the fan-ins of all ports,
before and after the binding of section 8.1.

======= ============ =========== ============== ============== ===================
N_MUL   Slot length  Registers   Mul fan-in     Add fan-in     Port inputs
======= ============ =========== ============== ============== ===================
6       51           112         19             18             636 to 386
7       46           132         17             20             713 to 423
8       46           132         17             22             730 to 447
======= ============ =========== ============== ============== ===================

N_MUL = 7 is the smallest that fits the slot of 48 cycles. The slot is set
by the critical path (time update, sine and cosine, products, G, C, four
reciprocal steps of 7 cycles, gain and covariance update), so 8 multipliers
do not shorten it. The seed graph takes 6 cycles on the same units.

8.3 Sequencer
-------------

The core samples its inputs in the start cycle and loads the prior in the
six cycles that follow (section 6.1). An update starts when ``sym_count``
shows its symbol, and the symbol word is taken from ``sym_data`` in the
cycle before. The updates then follow each other with no gap while
``sym_count`` allows. After update 15 the seed rows of the tables run for
6 cycles. In seed cycles 0 to 4 the five diagonal words are taken into a
register one a cycle, and each is encoded to its 10-bit float in the cycle
after, so that the five variances of the posterior word are complete after
seed cycle 5. In the next cycle the seed word leaves the core on
``seed_value`` with ``seed_load``, and the rest of the posterior word and
the quality are registered. ``seed_out`` registers the seed, so that
``seed_valid`` and ``post_done`` come in the same cycle. An abort returns
the core to idle in the next cycle, and a ``seed_load`` in the cycle of the
abort is dropped. The control words of a cycle are looked up one cycle
ahead and registered, the operand selects of the adders decoded to one line
a source and the product shifts to one line an entry of the unit's list.
The sign patterns of the current and the next preamble symbol are held in
registers, so that the control words of the first cycle of an update need
no table lookup behind ``sym_count``.

The signals between ``ekf_core`` and ``seed_out`` are given in the following
table.

============== ===== ========================================================
Signal         Bits  Function
============== ===== ========================================================
seed_load      1     one cycle, the seed word is valid
seed_value     128   seed word of the interface specification, section 5.3
============== ===== ========================================================

8.4 Latency of a burst
----------------------

Start to post_done is ``7 + 16 * 46 + 6 + 1 = 750`` cycles, within the 778
of the unit's budget, both with every symbol in the capture buffer at start
and at the capture rate, where symbol 0 arrives in the third cycle after
start. The figure is measured by the core testbench.

9 Number format check
=====================

``model/sweep.py`` runs random channels (theta, psi, chi, phi uniform,
frequency within +-2^-13 turn per symbol, noise standard deviation from 0.3
to 3 LSB with ``cfg_r`` matched to it) at both rates and with the reset
process noise. Each case is a first contact followed by two
repeat bursts whose prior is the previous posterior with random increments
of section 6.1. The check fails when a diagonal word is at or below zero
before the floor, when a time-updated word or a covariance sum reaches a
limit of the word range, or when the schedule, executed cycle by cycle on
the allocated registers, gives another seed, posterior word or quality than
the graph. The results of ``python3 -m model.sweep 400`` (1,200 bursts) and
``python3 -m model.sweep 667`` (2,001 bursts, the first 1,200 the same) are
given in the following table.

================================================== ========== ==========
Figure                                             1,200      2,001
================================================== ========== ==========
graph and schedule mismatches                      0          0
smallest diagonal word before the floor            43         43
smallest pivot before the floor                    3          3
largest time-updated diagonal word                 49152      49152
largest covariance sum                             57541      57541
bursts with a diagonal at or below zero            0          0
bursts with a word or sum at a limit               0          0
================================================== ========== ==========

The pivot floor, not the measurement noise, sets the smallest pivot. The
sweep's ``cfg_r`` runs from 737 to 73728. Positivity is not claimed for a
``cfg_r`` far below the quantization noise of the symbols (683 in the units
of ``cfg_r``), where the measurement model no longer holds.

10 Implementation
=================

10.1 Verification
-----------------

The unit testbench (``tests/unit/ekf/run_units.sh``) checks every
multiplier with its own shifts, both on random operands and on products
within one LSB of the edge of the saturation range for every unit and
shift, the reciprocal on every pivot from -2 to 131071, the sine and
cosine unit, and every add of the graph on every adder with operands of
every magnitude against ``model/arith.py``. The core testbench
(``tests/unit/ekf/run_core.sh``) runs ``ekf_core`` and ``seed_out`` on 63
bursts made by ``model/channel.py`` and compares seed, posterior word and
quality with ``model/filter.py`` bit for bit. The bursts are first
contacts, repeats from a saved word with increments, chained bursts whose
prior is the core's own posterior, saved words with extreme variances,
bursts aborted from the first cycle after start to the cycle before
post_done, and bursts at the limits of the scale step (a prior load limited
by the process noise, steps refused at step 7 and for the frequency word
alone, a step with a negative ``Pt_34``), at both rates. ``sym_count`` rises
at the capture rate, slowly, or is full at start. The results of
``make unit-ekf`` are given in the following table.

=============================================== ==========================
Check                                           Result
=============================================== ==========================
unit results, mismatches                        144,108, 0
bursts, mismatches of seed, posterior, quality  63, 0
start to post_done, all symbols at start        750 cycles
start to post_done, capture rate                750 cycles
aborted bursts with post_done or seed_valid     0 of 7
=============================================== ==========================

10.2 Datapath structure
-----------------------

Every unit result is written to its bank in the cycle that section 8.1
allows, so the arithmetic of a unit is built to close in one cycle at the
slow corner.

The multiplier registers the operand a, the radix-4 digits of b as one
select line a digit value, the sign of the product and its shift as one
line an entry of the unit's list. In its second cycle the nine partial
products and a constant row, which holds the sign extensions, the rounding
half of the shift and the negation one of the last digit, are reduced by
three levels of 4:2 compressors. A Sklansky prefix adder forms the sum.
Whether bits ``shift + 17`` to 36 of the sum are all ones or all zeros is
found from the two rows beside the carry chain, and the carry into bit
``shift + 17`` picks the case, so that saturation costs one multiplexer
after the sum.

The adder adds the rounding half (2^7, or 2^5 with the scale step) and the
negation ones as a fifth row, compresses the five rows to two and forms
the sum with a Sklansky prefix adder. With the scale step the sum is read
two bits lower instead of being shifted up. The range and floor decisions
are taken from the two rows in the same way as in the multiplier.

The reciprocal shifts the table entry down by the leading one of the pivot
and drops the bits below the cut. The leading one is registered as one line
a position.

The scale step is decided in cycle 0 from the state registers. The five
words ``4 D_ii`` of section 3.2 are formed as 23-bit sums of the diagonal
word and the process noise of the present step, the phase word with
``Pt_34`` and ``Pt_44`` shifted by the rate, and each is compared with
2^15. The process noise of the present step has registers of its own,
loaded one cycle after every change of h, because the constants that the
time update reads keep the step before.

10.3 Timing
-----------

The figures below were taken before the scale-step decision and the
reciprocal of section 3.2 and 5.4 took their present form, and the
partition has not been placed again since.

The port partition ``acq_port`` was synthesized with RVT, LVT and SLVT
cells and placed at the slow corner (derates 0.95 and 1.05, 28.24 ps of
setup uncertainty, ideal clocks, period 941.18 ps). The result after
placement is given in the following table.

=============================================== ==========================
Figure                                          Result
=============================================== ==========================
cells of the partition after synthesis          39,013
registers                                       6,350
cells of RVT, LVT and SLVT after placement      62.5 %, 19.0 %, 18.5 %
worst slack after placement                     -17.2 ps
total negative slack after placement            -1.83 ns
failing endpoints                               119
=============================================== ==========================

The remaining failing paths run from a bank register through an adder
operand multiplexer, the sum and the limit decision to a bank or state
register (-17 ps), and from the multiplier operand register through the
second cycle to its bank (-13 ps). The reciprocal closes within 1 ps.
