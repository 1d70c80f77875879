.. ============================================================================
.. specification.rst : design, floorplan, clocking and budgets
.. ============================================================================

==================================
Aladfar-ACQ design specification
==================================

1 Design
========

Aladfar-ACQ finds the polarization, carrier phase and frequency offset of
each upstream burst of a 100G coherent PON receiver. Eight identical port
partitions each run a five-state extended Kalman filter on the preamble of
their port's burst and send a Jones-matrix, phase and frequency seed to the
equalizer. The top keeps one 128-bit saved state for each of 1,024 ONUs in
four SRAMs, starts each burst's filter from that ONU's last result, writes
the new result back and reports the outcome to the MAC.

The block is built in ASAP7 at 1.0625 GHz as two hardened levels. The levels
and instances are given in the following table, with the placed cells of
the routed layouts of runs P12 (partition) and T17 (top) as counted in run
R4. Their names are
used as written by the constraints, the layout scripts and the sign-off
configuration.

============== ===================== ===================== =============== ===============
Level          Module                Instances             Placed cells    Sign-off name
============== ===================== ===================== =============== ===============
top            ``aladfar_acq``       1                     33,324 own      ``aladfar_acq``
port partition ``acq_port``          ``u_port0`` to        46,190 each     ``acq_port``
                                     ``u_port7``
state SRAM     ``fakeram_256x128``   ``u_sram0`` to        macro
               in ``state_ram``      ``u_sram3``
============== ===================== ===================== =============== ===============

The whole block places 8 x 46,190 + 33,324 = 402,844 cells and four SRAM
macros. Fill, taps and end caps are not counted. The cells of each level are
given by class in section 8.5.

SRAM ``k`` holds the ONUs of ports ``2k`` and ``2k+1``, 128 of each. The
word format and the address are given in section 7.2 of the *Aladfar-ACQ
interface specification*.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table. SDC names at the top carry
the port prefix ``pN_``, and inside ``acq_port`` they do not.

================== ============================ ============ ==========================================
Clock              Source                       Frequency    Registers
================== ============================ ============ ==========================================
``clk_core``       pin, south edge centre       1.0625 GHz   top logic, SRAMs, core side of each port
``pN_clk_rx_h``    pin, north edge over port N  1.0625 GHz   port N at high rate
``pN_clk_rx_l``    pin, north edge over port N  531.25 MHz   port N at low rate
``pN_clk_port``    glitch-free mux in port N    either       port N capture, filter and seed
``scan_clk``       pin, west edge               100 MHz      every register in scan shift
================== ============================ ============ ==========================================

The functional clocks are asynchronous to each other. ``pN_clk_rx_h`` is
frequency-locked to ``clk_core`` at an unknown phase, so it is treated as
asynchronous too.

The port clock root is ``test_mode ? scan_clk : gfmux(clk_rx_h, clk_rx_l)``
and the core root in both levels is ``test_mode ? scan_clk : clk_core``. The
select synchronizers of the glitch-free mux run on ``clk_rx_h`` and
``clk_rx_l`` and are not scanned. Clock muxes, clock gates, synchronizers and
reset synchronizers are instantiated only through the wrappers
``clk_gfmux``, ``clk_mux2``, ``clk_gate``, ``sync_2ff`` and ``reset_sync``.
The only clock gate is that of the 576 north input registers in each
partition's ``rx_capture``, an ASAP7 ICG with its test enable on
``scan_en``, and the top has none. The gate is open in scan shift. In scan
capture (``test_mode`` high, ``scan_en`` low) it follows its functional
enable, an INIT armed or a capture running, and the input registers hold
their value otherwise.

The clock trees as built and their routed figures are given in section
8.9.

2.2 Resets
----------

The resets are listed in the following table. What each reset clears is
given in section 2 of the *Aladfar-ACQ interface specification*.

=============== ======== ================================================ ==============================
Reset           Pin      Synchronized into                                Minimum length
=============== ======== ================================================ ==============================
``rst_core_n``  west     ``clk_core`` of the top and of every partition,  32 ``clk_core`` cycles and
                         every port clock                                 16 ``clk_rx_l`` cycles
``pN_rst_n``    south    port N's clocks, ``clk_core`` of port N's core   32 ``clk_core`` cycles and
                         side and of the top                              16 ``clk_rx_l`` cycles
=============== ======== ================================================ ==============================

Each reset is asserted asynchronously at its ``reset_sync`` and released
after two edges of the clock there. Functional registers use its output as a
synchronous clear, because ASAP7 scan flops have no asynchronous reset. A
reset that reaches another domain is synchronized in that domain in both
assertion and release and acts there as a synchronous clear. An
asynchronous clear of a register that feeds logic in another domain could
change an SRAM write address or a clock-gate enable in the middle of that
domain's cycle.

Both minimum lengths come to 30.1 ns. That is long enough for the
synchronizers of the slowest clock to assert and for every register to see
a clearing edge, even when a port clock stops for up to two periods of
``clk_rx_l`` during a rate switch.

2.3 Modes
---------

The sign-off modes are listed in the following table. ``high_rate`` is the
main mode.

============== ==================================== ==========================================
Mode           Settings                             Clocks
============== ==================================== ==========================================
``high_rate``  every port mux on ``clk_rx_h``       ``clk_core``, ``pN_clk_rx_h``
``low_rate``   every port mux on ``clk_rx_l``       ``clk_core``, ``pN_clk_rx_l``
``scan_shift`` ``test_mode = 1``, ``scan_en = 1``   ``scan_clk`` only, every clock gate open
============== ==================================== ==========================================

A port changes rate only while it is idle, and ports meet only through
``clk_core`` crossings. The two functional modes therefore cover every mix of
rates across the ports. Shift runs at 100 MHz with every gate open, which
keeps the test power low.

2.4 Scan
--------

Each partition has four chains. Chains 0 to 2 hold port-clock registers and
chain 3 holds core-clock registers. The top has four chains of its own. A
chain never crosses a clock domain or a partition boundary, and every chain
has its own pins.

3 Interfaces
============

The pins are grouped by edge in the following table. The budget is a share
of the period of the clock that the data belongs to, counted from the mean
clock arrival at the registers. The full pin list is in section 3 of the
*Aladfar-ACQ interface specification*.

================ ========================================== ================== ================
Edge             Pins (port N, west to east)                Clock              Budget
================ ========================================== ================== ================
north            ``pN_rx_sym``, ``pN_rx_valid``,            active port clock  input 45%
                 ``pN_rx_sob``, ``pN_rx_sob_lane``
north            ``pN_clk_rx_h``, ``pN_clk_rx_l``
south            ``pN_seed``, ``pN_seed_valid``             active port clock  output 50%
south            ``pN_rst_n``, ``pN_scan_in``,
                 ``pN_scan_out``
south centre     ``clk_core``
west             ``s_axis_*``, ``m_axis_*``                 ``clk_core``       40% each way
west             ``rst_core_n``, ``scan_clk``, ``scan_en``,
                 ``test_mode``, ``scan_in``, ``scan_out``
================ ========================================== ================== ================

The MAC sends descriptors and configuration packets on ``s_axis`` and takes
one status report for each descriptor on ``m_axis`` (interface
specification, section 6). Each partition talks to the top on ``clk_core``
through a 32-bit request channel (INIT and CFG messages), a 32-bit response
channel (one DONE, ABORT or NO_BURST for each INIT) and a 2-bit port status.
Both channels are credited and carry messages of several beats (interface
specification, section 8.1). Every partition pin but the clocks and resets
is registered at the partition boundary.

4 Port partition
================

4.1 Units
---------

The units of ``acq_port`` are listed in data-flow order in the following
table.

=================== ======= ======================================================================
Unit                Clock   Function
=================== ======= ======================================================================
``rx_capture``      port    576-bit boundary register and its clock gate, lane select, 16 x 24-bit
                            capture buffer of preamble symbols 0, 64, ..., 960
``ekf_core``        port    sequencer, register file, ``N_MUL`` shared 18x18 multipliers behind
                            operand muxes, adders, reciprocal, sine and cosine tables
``seed_out``        port    Jones matrix from the three angles, phase and frequency, 128-bit seed
                            register
``burst_ctrl``      port    armed INIT and second buffer, grant window, filter start and abort,
                            prior selection, responses, rate select
``port_cdc``        both    message assembly, request and response mailboxes, Gray-coded time
                            count, status synchronizers, channel credits
wrappers            both    glitch-free mux, test muxes, ICG, synchronizers, reset synchronizers
=================== ======= ======================================================================

4.2 Capture
-----------

``rx_capture`` registers the 576-bit symbol bus, the valid bit and the
marker at the north edge. Its clock gate is enabled while an INIT is armed,
so the marked cycle itself is registered, and closes after preamble symbol
960 has been captured or the INIT has ended. Once a marker is taken, the
lane select follows ``rx_sob_lane`` and writes captured symbol ``j`` into
entry ``j`` of the buffer. It counts the captured symbols for the filter on
``sym_count``. A low ``rx_valid`` in a preamble cycle is passed to
``burst_ctrl`` as a gap.

4.3 Burst control
-----------------

``burst_ctrl`` holds the armed INIT and one INIT in the second buffer. It
compares the time count, received Gray-coded from the top, against the
armed INIT's grant start and takes a marker only inside the window of
section 4.3 of the interface specification. When the marker is taken it
pulses ``start`` to the filter with the prior, the increments, the rate and
the filter constants. For a chained INIT whose previous burst ended in DONE it forms
the prior from its own posterior (valid bit set, ``post_word`` in bits
[113:0]) with the chain increments, and otherwise it takes the SRAM word
carried in the INIT with the SRAM increments. The
filter constants of the last CFG are copied into each INIT as it arrives,
so an INIT that was sent before a CFG keeps the constants it was sent
with.

A gap pulses ``abort`` and the burst ends in ABORT. An armed INIT whose
window passes ends in NO_BURST. After ``post_done`` the seed leaves and
``burst_ctrl`` hands DONE with the posterior to ``port_cdc``. The port is
idle when the seed and the response have left. The second INIT is then
armed, and its rate is compared with the active clock. The rate is also
compared when an INIT reaches an idle port. If they differ, the glitch-free
mux is switched before the window opens.

A burst that is running when ``rst_core_n`` is asserted runs to its end and
its seed leaves, but ``burst_ctrl`` suppresses its response. Once a marker
has been taken, the capture keeps the input clock gate open on its own
state, so removing the armed INIT does not cut a running capture short.

4.4 Filter ports
----------------

The filter's ports toward the other units are listed in the following
table. All are on the port clock, with ``rst`` as a synchronous clear.

================ ===== ====== ====================================================================
Signal           Dir   Width  Meaning
================ ===== ====== ====================================================================
``start``        in    1      one cycle, begins a burst and samples the inputs below
``prior_word``   in    128    saved-state word, default prior when bit 127 is low
``prior_inc``    in    50     five 10-bit increments, ignored with the default prior
``rate_low``     in    1      low rate, 128 high-rate symbols per captured step
``cfg_r``        in    18     measurement noise variance
``cfg_q_angle``  in    16     process noise of the three angles
``cfg_q_phase``  in    16     process noise of the phase
``cfg_q_freq``   in    16     process noise of the frequency
``sym_count``    in    5      captured symbols available, 0 to 16
``sym_index``    out   4      captured symbol being read
``sym_data``     in    24     that symbol, read combinationally from ``rx_capture``
``abort``        in    1      one cycle, stops at once with no ``post_done`` and no seed
``busy``         out   1      high from ``start`` to ``post_done`` inclusive
``post_done``    out   1      one cycle, with ``seed_valid`` at the output of ``seed_out``
``post_word``    out   114    posterior, saved-format bits [113:0], held until the next start
``quality``      out   16     quality of the burst, held
================ ===== ====== ====================================================================

``seed_out`` drives the registered ``seed`` and a one-cycle ``seed_valid``.
Its register is the partition's output register. With ``sym_count`` never
holding it back, the filter takes at most 778 cycles from ``start`` to
``post_done``. ``N_MUL`` is 7 (section 8.2). It is a constant of the
generated package ``ekf_ucode_pkg`` that ``ekf_core`` imports.

4.5 Crossings
-------------

``port_cdc`` assembles each request message on the core side and passes it
whole to the port domain through a mailbox (a toggle handshake through
``sync_2ff``, with the data held stable). Responses cross the same way in
the other direction. The time count reaches the port domain Gray-coded, and
the port status reaches ``clk_core`` through ``sync_2ff``. After a reset the
core side returns its first request credit 8 cycles after it sees both
resets released, so the sender is out of reset when the credit arrives.

5 Top
=====

5.1 Units
---------

The units of ``aladfar_acq`` are listed in the following table.

================= ======================= ===================================================================
Unit              Place                   Function
================= ======================= ===================================================================
``axis_rx``       west spine              parses descriptors and configuration packets, drops a descriptor
                                          for a full queue and reports it, never stalls for one port
``desc_queue``    spine centre            one queue of depth 4 for each port
``state_engine``  spine centre            SRAM read, inflation by the gap, INIT and CFG dispatch, tags,
                                          in-flight records, retirement, write-back, clear, age sweep
``ram_port``      between each SRAM pair  address, write-data and read-data registers of one SRAM
``spine_stage``   spine                   registers on the channels where a route exceeds one cycle
``status_tx``     west spine              16-entry status queue, lost-report count, ``m_axis``
``state_ram``     end bands               wrapper of one ``fakeram_256x128``
================= ======================= ===================================================================

5.2 Descriptor to INIT
----------------------

``axis_rx`` checks each packet and passes a descriptor to its port's queue,
or reports DROP_FULL at once when that queue holds four. The state engine
takes the oldest descriptor of a port when the port has room for an INIT,
reads the ONU's word, forms two sets of five increments from the
inflation rates (one from the saved word's own gap, one from the gap to the
port's preceding grant start), and sends the INIT with the next 2-bit tag of that port. It
keeps an in-flight record for every INIT sent.

The chain flag is set only when the ONU's previous burst is the port's
immediately preceding INIT and that INIT's response has not retired. The
port then uses its own posterior. Once the response has retired, the SRAM
entry, its valid bit and the gap rule apply, so a posterior that has aged
past the time count's wrap is never taken as fresh. The SRAM word of a
chained INIT is read only after every earlier write-back to that entry has
retired, so a fallback prior after ABORT or NO_BURST still holds the last
DONE. In every other case the read waits until any write-back to that entry
has retired. The prior of a burst therefore never depends on the timing of
descriptors.

5.3 Responses and write-back
----------------------------

A response is retired only against the oldest in-flight record of its port
with the same tag, and a response without such a record is discarded. A
DONE writes its posterior back to the ONU's entry. Retirement and
write-back never wait for the status queue. A report that finds the queue
full is discarded and counted, and a LOST report with the count is queued
when room returns (interface specification, section 6.2).

``pN_rst_n`` clears port N's queue, its in-flight records, its spine stages
and the beat state at both ends of both channels. Its queued and in-flight
descriptors are reported as DROP_RESET, and the channels restart at a
message boundary when the credits return.

5.4 Clear and age sweep
-----------------------

After ``rst_core_n`` the four SRAMs are cleared in parallel, one address a
cycle. A read at or above the clear pointer returns an all-zero word at once.
The age sweep reads one entry of every SRAM each 1,024 cycles and writes it
back with the valid bit clear when its gap has reached 2^12. It skips an
entry with a burst in flight, and no other access reaches the macro between
its read and its write.

6 Filter
========

The filter makes one full update of state and covariance for each of the 16
captured symbols. The state holds the three polarization angles, the carrier
phase and the frequency offset. An update is a time update, then the four
real measurements of the symbol (XI, XQ, YI, YQ) as sequential scalar
updates with one linearization for the symbol. The frequency does not enter
the measurement, so the Jacobian ``H`` has four nonzero columns.

To keep the multiplications off the serial chain, the update forms
``G = P H'`` and ``C = H G + R`` once, runs the four scalar steps on ``C``
and ``G`` alone and then updates ``x`` and ``P`` once. Only the four pivots
and their reciprocals are serial, and the result equals four sequential
scalar updates. A product is ready two cycles after issue (operand register
and multiplier), a sum one cycle after and a reciprocal at most three.

The frequency is kept and saved in turns per high-rate symbol, and the port
scales it and its variance at low rate. The saved diagonal of the covariance
is a 10-bit floating-point value, because the variances span more than 15
bits between the default prior and a converged posterior. The filter's
internal covariance format is chosen in the model to keep every variance
positive. The arithmetic, the default prior, the quality code and the
formats are given in the *Aladfar-ACQ filter specification*, which the
reference model implements bit for bit.

7 Floorplan
===========

The outline is 4:1 and lies under the chip's front-end row. The regions of
the routed top of run T17 are given in the following table. Positions are
the lower left corners, measured from the die's lower left corner, and the
sizes are derived in sections 8.4 to 8.6.

=============== ================================ ================= ============================================
Region          Size (um)                        Position (um)     Contents
=============== ================================ ================= ============================================
die             766.854 x 192.240                0, 0
spine           764.262 x 52.920                 1.296, 1.080      ``state_engine`` and ``desc_queue`` at the
                                                                   centre, ``axis_rx`` and ``status_tx`` at the
                                                                   west, spine stages, seed routes to the south
                                                                   edge
partition row   8 partitions of 77.004 x 132.840 53.136, 54.000    port N under its north pins, west to east,
                at a step of 83.376                                with channels of 6.372
west end        45.394 x 84.000                  1.296, 54.000     SRAM 0 at the die edge (MY) and SRAM 1 (R0),
                                                                   pins facing an 11.954 um channel with both
                                                                   ``ram_port``
east end        45.414 x 84.000                  720.144, 54.000   SRAM 3 at the die edge (R0) and SRAM 2 (MY),
                                                                   facing an 11.974 um channel in the same way
north band      764.262 x 3.240                  1.296, 186.840    buffers of the north ports, 12 rows
pin strip       766.854 x 2.160                  0, 190.080        north pins, 8 rows without cells
=============== ================================ ================= ============================================

Every switching port of the top has a buffer. The north ports' buffers
stand in a band of twelve cell rows between the partitions and the north
pins, which holds nothing else, and the others stand in the spine.

The SRAMs stand on the spine in the end bands. The macro blocks M1 to M4
only, so its buses leave the channel over the macros on M5 to M7. Inside a
partition the boundary register lies along the north edge, the filter in
the middle, and the seed register and the mailboxes along the south edge.
The partition's clock pins are at the centre of its north edge, and its
``clk_core`` and message pins at the centre of its south edge. Channels are
at most 12 um wide.

Partitions route on M1 to M5 and bring their power out on M5 straps. The
top routes on M1 to M7, with a third of the M7 tracks blocked over the whole
die in evenly spaced vertical stripes that the chip keeps for its front-end
buses. M8 and M9 carry power from a bump array.

8 Sizes and margins
===================

8.1 Latency
-----------

The seed latency is counted in port cycles from the cycle whose
``rx_sob`` is high at the pins. Its parts are given in the following table.

=============================== ========
Step                            Cycles
=============================== ========
input register                  1
lane select and capture         2
16 updates of at most 48        768
seed formation, at most         10
output register                 1
total                           782
=============================== ========

The specification's limit is 800, which leaves 18 cycles. The DONE response leaves 2 cycles
after the seed, so the port is idle by cycle 784. At the shortest grant of
800 cycles that leaves 16 cycles (15.1 ns at high rate) for a rate switch of
at most 9 ns before the next window.

The capture never holds the filter back. Captured symbol ``j`` is in the
buffer at most ``floor((23 + 64 j) / 24) + 3`` cycles after the marked cycle
(cycle 43 for the last one), and update ``j`` cannot begin before cycle
``3 + 48 j``.

8.2 Filter slot
---------------

Each full update has a slot of at most 48 port cycles. The dependent chain
through the four pivots needs a reciprocal, a product and a sum for each
pivot, which is at least 4 x (3 + 2 + 1) = 24 cycles. ``G`` and ``C`` must
be complete before the first pivot, and ``x`` and ``P`` can only be updated
after the last. The multiplier work of an update is about 240 products,
which takes 40, 35 or 30 issue cycles at 6, 7 or 8 multipliers, and much of
that work cannot overlap the pivots.

``N_MUL`` is the smallest of 6, 7 and 8 for which the cycle-level schedule in
the filter model fits 48 cycles with every operand ready at issue. The
schedule check (``python3 -m model.schedule --check``) chose 7, which fits
the update in a slot of 46 cycles with 132 registers. Six multipliers would
need 51 cycles, and eight give no shorter slot than seven.

8.3 Frequency range
-------------------

The phase of the captured symbols is read modulo one turn, so the phase
step between two captured symbols must stay below half a turn. With a
captured step of 64 symbols that is 1/128 turn per symbol, which is about
199 MHz at 25.5 GBd (25.5 GHz / 128) and 99.6 MHz at 12.75 GBd. The saved
frequency field holds 16 bits of 2^-22 turn per high-rate symbol, so its
range of plus or minus 2^-7 turn matches the high-rate limit exactly. The
seed's field holds the same bits per symbol of the active rate and matches
the limit at both rates. A first contact from the default prior finds only
a small part of this range (interface specification, section 5.4).

8.4 Partition width
-------------------

A partition has 585 north pins (576 symbol bits, valid, marker, 5 lane bits
and two clocks). The ASAP7 technology LEF gives M5 a pitch of 0.048 um, and
each pin takes two M5 tracks.

    585 x 2 x 0.048 um = 56.16 um

A partition is therefore at least 56.2 um wide. Every north pin is on M5,
and the pins keep to the tracks between the partition's M5 supply straps.
A strap pair (VDD and VSS, 0.312 um with a clearance of 0.06 um on each
side) closes 9 tracks, and the pairs stand every 5.4 um. The data pins, the
two clock pins and four free slots on each side of the clocks need 597
slots of two tracks, which fit from a width of 63.4 um.

The partition is 77.004 um wide (1,418 sites of 0.054 um and a margin of
0.216 um on each side). The width was raised above what the pins need so
that the top comes out close to 4:1 with the partition height that the
cell area sets (runs P2 and P4). At that width the north edge holds 14 strap
pairs and 732 pin slots, so 135 slots are spare.

8.5 Partition height and cell count
-----------------------------------

The partition's height follows from its cell area, scan twins included, at
58% utilization. Synthesis in run P12, on the RTL after the filter fix of
design review case C7, gives 38,206 cells of 5,340.9 um^2, of which 6,404
are flops. The scan swap adds 463.4 um^2. The core is 76.572 um wide.

    (5,340.9 + 463.4) um^2 / 0.58 = 10,007 um^2 of core
    10,007 um^2 / 76.572 um = 130.7 um = 485 rows, raised to an even 486
    486 x 0.27 um + 6 margin rows of 0.27 um = 132.840 um

The die is then 77.004 x 132.840 um (10,229 um^2) at 57.8%, within the
outline goal of 10,420 um^2 set at the RTL freeze.

The plan assumed about 24,000 cells a partition. The difference lies in the
filter core, whose multipliers, adders and register file were planned at
about half their size. The count by unit is given in section 1 of
*acq_port cells by unit*, from a synthesis with every module kept
(``make synth-units-acq_port``, commit 419ee2e). That synthesis gives 38,797
cells, and the filter core ``u_ekf_core`` holds 31,722 of them (82%). The
seven multipliers take 9,617 cells (1,326 to 1,427 each) and the five adders
3,210. The sine, reciprocal, prior and posterior units take 2,735. The
core's own logic takes 16,160 cells and holds 3,355 of the core's 3,852
flops, most of them in the 132 registers of 18 bits with their operand
multiplexers. The rest of the partition is 7,075 cells, as follows:
``burst_ctrl`` 2,299, ``rx_capture`` 2,220, ``port_cdc`` with its mailboxes
and synchronizers 2,101, ``seed_out`` 390, and the clock and reset cells 65.
The kept module borders cost 591 cells (1.5%) against the flat netlist of
38,206 cells.

The placed cells of both levels are given by class in the following table.
They were counted by ``make reports`` (run R4, commit 3cd0aed) on the
routed databases of runs P12 and T17. Logic and flops carry the names that
synthesis gave. Repair is the setup and slew repair buffers together with
the logic that repair restructured.

================ ================== ================== ================== ==================
Class            acq_port cells     acq_port (um^2)    aladfar_acq cells  aladfar_acq (um^2)
================ ================== ================== ================== ==================
logic            28,811             3,285.6            13,217             1,283.8
flops (scan)     6,404              2,518.2            5,905              2,172.9
clock tree       300                79.7               224                56.9
port buffers     817                77.9               5,829              444.5
hold buffers     3,088              282.5              1,848              157.3
repair           6,770              612.6              6,301              611.7
total placed     46,190             6,856.6            33,324             4,727.2
macros           0                                     12                 87,451.6
fill             113,256            3,141.5            1,343,476          38,991.3
taps             1,704              49.7               4,866              141.9
================ ================== ================== ================== ==================

The top's macros are the eight partitions and the four SRAMs. The top's
port buffers are one for every switching port, which the sign-off asks. Of
the partition's 3,088 hold buffers, 2,553 stand between the north input
pins and their registers in the routed database of run P12. Those registers
must see each symbol bit later than their clock insertion, because the
outside may change it at the clock edge. The top's hold buffers fell from
7,342 to 1,852 and its slew buffers from 7,283 to 721 once the shift mode
stopped timing the functional inputs from the edge and the repairs kept to
the judged limits (runs T11 to T13).

8.6 Die outline
---------------

The die width is the sum of the edge margins, the SRAM pairs, the channels
and the partitions. The height is the sum of the margin rows under the
spine, the spine, the partitions, the north band and the pin strip. The
partitions stand directly on the spine. Every term is taken from the routed
top of run T17.

    1.296 + (16.720 + 11.954 + 16.720) + 6.446
      + 8 x 77.004 + 7 x 6.372
      + 6.372 + (16.720 + 11.974 + 16.720) + 1.296 = 766.854 um

    1.080 + 52.920 + 132.840 + 3.240 + 2.160 = 192.240 um

The partition step is rounded up to the 0.432 um placement grid (83.376 um),
which makes every partition channel 6.372 um. The first partition also
stands on that grid, which leaves 6.446 um at the west end of the row. Each
SRAM pair's step is cut down to whole sites (28.674 um), so the west channel
is 11.954 um, and the east end is rounded up to whole sites, which gives
11.974 um there. The spine's top is rounded up to a multiple of 2.16 um
(54.000 um), so that it lies on both the row grid and the M4 grid of the
SRAM pins, which makes the spine 52.920 um high for a setting of 52 um.

The die is 766.854 x 192.240 um (147,420 um^2), a ratio of 3.99. That is
1.6% under the outline goal of 149,800 um^2 in the locked limits, which was
set at the RTL freeze from an outline of 766.9 x 193.3 um with 1% for the
rounding of the row grid. The 84 um macros stand on the spine and leave
48.8 um of the end band above them free of cells. The spine carries about
840 wires across each side of its centre (four ports' channels and status,
the time count and two SRAM buses) against about 1,930 M4 and M6 tracks
before the power straps.

8.7 M7 reservation
------------------

M7 has a pitch of 0.064 um, which gives 11,982 vertical tracks across the
766.854 um die. A third of them is blocked for the chip in evenly spaced
stripes over the whole die. The floorplan takes the stripe pitch in whole
tracks nearest a nominal 19.2 um that keeps a third of the tracks and
leaves both SRAM channel mouths between two stripes. In run T17 it placed
37 stripes of 6.912 um (108 tracks) every 20.544 um (321 tracks) from
x = 10.176 um, the outer ones cut by the die edges, which leaves 13.632 um
free between stripes.

The layout report of run R4 finds 3,996 tracks (33.35%) under the stripes,
none of them carrying a wire. The top's own M7 routes, such as the SRAM
buses over the macros, use the remaining 7,986 tracks, and 6,647 tracks
(55.5%) carry no wire over the whole die height.

8.8 IR drop
-----------

A partition's cells see the drop of the top's grid at the partition's M5
straps plus the drop of their own grid, so the specification's limit of 3%
per rail is shared out between the levels as given in the following table.

================================ ============ ======================================
Level                            Static drop  Counted
================================ ============ ======================================
top, M9 to the partition straps  2.0%         top cells, 3 mW for each SRAM
partition, M5 to the cells       1.0%         partition cells
total                            3.0%
================================ ============ ======================================

The SRAMs are counted at a fixed 3 mW each (12 mW in all), so the top's
figure is an estimate that rests on that value and not on the macro's
model.

The top's grid is laid out by region, as given in the following table. M1
and M2 rails follow the rows everywhere, and M5 straps run where the top has
cells.

================= ============================================= ==================================
Region            M6 (horizontal)                               M7 (vertical)
================= ============================================= ==================================
over a partition  pairs of 0.544 um, 0.096 um apart, every      five pairs of 0.544 um in each
                  2.16 um, a via to each partition M5 strap     free width between reserved stripes
                  at every crossing
spine, SRAM bands pairs of 0.288 um, 0.096 um apart, every      one pair of 0.544 um, 1.6 um
and channels      4.32 um                                       apart, in each free width
================= ============================================= ==================================

M8 and M9 carry pairs of 1.6 um, 1.2 um apart, every 5.6 um over the whole
die, fed from the bump array.

The widths follow from the partition's current and the sheet resistances of
the ASAP7 platform (M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square, V5 11.8,
V6 and V7 8.2, V8 6.3 ohm a cut). A partition draws 18.04 mW in sign-off
run S1, which is 25.8 mA on each rail, and the sign-off draws it from the
partition's M5 straps along their middle row. The 2.0% share allows 14.0 mV from the bumps
to that row. The current reaches an M7 strap along the M6 straps next to
the middle row, and M6 is where the stock grid spends most of the budget:

    stock:  2 M6 straps a net near the row, 4 M7 pairs over the partition
            3.2 mA a strap over a mean 5 um at 0.380 / 0.288 = 1.32 ohm/um
            = about 10 mV on M6 alone
    region: 4 M6 straps a net in the same band, 20 M7 pairs over the partition
            0.65 mA a strap over a mean 0.7 um at 0.380 / 0.544 = 0.70 ohm/um
            = about 0.3 mV on M6

M6 and M7 take their widest legal width (0.544 um), so the rest comes from
more straps. The top's own routes over a partition are few (about 1,800 um
of M6 and 600 um of M7 for each in the routed top of run T10), so M6 keeps
about 0.98 um between pairs and M7 about 3 um in each free width for them.
Over the spine and the SRAM bands, where the top routes its buses, the grid
keeps the stock pitch. M8 and M9 carry no signal, and a pitch of 5.6 um
cuts the drop from the bumps to M7 by about a tenth.

The drop of each step, from the grid stage's DEF with the partitions and
SRAMs at their budget (``make -f flow/aladfar_acq/top.mk drop-top``, which
runs the OpenROAD solver with the sheet resistances above), is given in the
following table together with the sign-off's figure.

==================================================== ============ ============
Grid                                                 VDD          VSS
==================================================== ============ ============
stock (run T10)                                      2.83%        2.90%
M6 pairs every 2.16 um, four M7 pairs a free width   1.70%        1.59%
five M7 pairs a free width                           1.58%        1.49%
five M7 pairs, M8 and M9 every 5.6 um (adopted)      1.45%        1.29%
sign-off ir on the routed top, adopted grid (T11)    1.42%        1.30%
sign-off ir, release run on T17 (S7)                 1.27%        1.34%
==================================================== ============ ============

8.9 Clock budgets
-----------------

The clock budgets are given by period in the following table. The 10 ns
column is ``scan_clk``, whose insertion delay is not limited.

========================= ============= ============= ============
Item                      941.18 ps     1882.35 ps    10 ns
========================= ============= ============= ============
setup uncertainty (3%)    28.2 ps       56.5 ps       300 ps
hold uncertainty          8 ps          8 ps          8 ps
insertion delay, at most  600 ps        600 ps
========================= ============= ============= ============

Skew is at most 80 ps inside each port domain and 100 ps on ``clk_core``
across both levels. The latency of the partition's ``clk_core`` tree is
carried in its timing view, so the top's tree can be balanced against it.
Insertion delay is counted from the block pin, muxes included, and lies
inside the front end's launch window. Setup is timed at SS 0.63 V 100 C and
hold at SS and FF, with 5% OCV on cells and nets. Before routing starts,
the worst placed slack at the slow corner, with scan flops, clock gates, OCV
and uncertainty, must be no worse than -5% of the period (-47 ps at
941.18 ps). The placed slack was -3.8 ps in the partition (run P12) and
+10.3 ps in the top (run T17).

Each level builds one tree behind each test mux. The partition's trees are
built from LVT buffers (``BUFx16f_ASAP7_75t_L`` at the root,
``BUFx12f_ASAP7_75t_L`` in the tree). The port tree carries ``clk_rx_h``, ``clk_rx_l`` and
``scan_clk`` from the rate mux and the port test mux to the port registers,
and the core tree carries ``clk_core`` and ``scan_clk``. Each rate pin
drives a single buffer that feeds the rate mux and its select registers,
because a tree there only delayed the mux to balance its four select flops.

Two groups of port registers are clocked early on purpose, because their
budgets count from the clock at the pin. The north inputs may change at the
clock edge, so each needs as much hold delay as the insertion to its
register. The clock gate of the north input registers therefore hangs on
the output of the port tree's root buffer, ahead of the rest of the tree.
The seed outputs leave 40% of the period for insertion, clock to output and
the port buffer. The seed registers therefore sit on buffers of their own
in equal groups of at most 25, fed by one buffer from the tree net three
levels above them. ``seed_valid`` is on an RVT register about 25 ps slower to
its output than the SLVT seed bits, so it takes a group buffer of its own.
The early flops end their scan chains, so no chain link runs from an early
flop to a later one.

At the top each SRAM clock pin joins the net two levels above the leaf
nearest it among its own ``ram_port`` registers, through a ``BUFx12f_ASAP7_75t_L`` beside the pin.
The pin lies 84 um up the channel, and a lower branch would clock the SRAM
after its port registers and cost hold buffers on every input, since the
macro asks for 50 ps of hold.

The routed trees are given in the following table, as the earliest and
latest late arrivals at the clock pins in ps, counted from the block pin,
in the high_rate mode (scan_shift for ``scan_clk``). The figures of each
level are from the routed clock report (run R4). The figures across both
levels are from the flat timing of the top with every partition in place
(run F3), which gives only the latest arrival. In low_rate the port tree
arrives 2 ps earlier.

============================================ ====== ================ ======== ================ ========
Clock and pins                               Count  SS               SS skew  FF               FF skew
============================================ ====== ================ ======== ================ ========
``clk_port``, partition registers            5,970  222.2 to 267.0   44.8     126.4 to 168.5   42.1
``clk_port`` without the early registers                             18.8                      20.9
``clk_core``, partition registers            426    137.4 to 142.5   5.1      81.8 to 86.4     4.6
``scan_clk``, partition registers            6,396  295.4 to 340.2   44.8     176.1 to 218.2   42.1
``clk_core``, top registers                  5,905  335.2 to 355.9   20.7     203.5 to 221.8   18.3
``clk_core``, partition pins at the top      8      188.3 to 209.3            115.0 to 134.3
``clk_core``, SRAM pins                      4      332.2 to 342.1            216.2 to 224.5
``scan_clk``, top registers                  5,905  654.5 to 675.2   20.7     412.6 to 431.0   18.3
``clk_core`` across both levels (F3)                355.9            33.8     224.5            28.5
port clock from the top pin (F3)                    269.7            44.8     169.9            42.1
port clock, rate mux select registers (F3)                           0.7                       0.7
============================================ ====== ================ ======== ================ ========

Every functional clock lies within the 600 ps insertion limit and every
skew within its limit. The port clock from the top pin is the worst of the
eight ports, and its skew is judged behind the rate mux, with the mux's
select registers as a domain of their own.

8.10 Descriptor lead time
-------------------------

A descriptor arrives at least 256 ``clk_core`` cycles (16 time-count steps)
before its grant start, and the port may take the marker from 4 steps (64
cycles) before the start. Its INIT must therefore be armed within 192
cycles, less up to 10 cycles (9 ns) for a rate switch. After ``rst_core_n``
the clear takes exactly 256 cycles, which alone would use the whole lead
time. A read at or above the clear pointer is answered at once with a word
that is not valid, so a descriptor in the first cycle after reset meets its
window. ``s_axis_tready`` rises 4 cycles and the first credits 8 cycles after
the synchronized release. The path from an accepted descriptor to an armed
INIT is some tens of cycles. The testbench does not report its worst case.

8.11 Age sweep
--------------

The last-seen field holds bits [23:11] of the time count, so one step of it
is 2^11 x 16 cycles.

    2^15 x 941.18 ps = 30.8 us

Half its range (2^12 steps) is about 126 ms, and the full field wraps after
about 252 ms, as does the 24-bit time count. The sweep visits every entry
once in 256 x 1,024 cycles (247 us, 8 steps). An entry is marked not valid
at most 8 steps after its gap reaches 2^12, which is 4,088 steps before the
gap could wrap and look fresh. An entry skipped for a burst in flight is
either written back fresh or caught on the next pass.

8.12 Status queue
-----------------

The status queue holds 16 reports and ``m_axis`` drains one a cycle. At the
shortest grant all eight ports give one report each per 800 cycles, which
is one report per 100 cycles in all. The queue therefore rides out about
1,600 cycles of ``m_axis_tready`` low under full load before a report is
lost and counted. Because retirement never waits for the queue, a held
``m_axis`` never stalls the SRAM write-back or the ports.
