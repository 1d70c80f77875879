.. ============================================================================
.. integration.rst : hand-off views and chip-level requirements
.. ============================================================================

================================
Aladfar-ACQ integration notes
================================

1 Hand-off
==========

Aladfar-ACQ is delivered as one hard block, ``aladfar_acq``, with its eight
port partitions (``acq_port``, instances ``u_port0`` to ``u_port7``) and four
SRAMs placed inside. ``make handoff`` collects the views of both levels from
the routed databases into ``build/handoff``, one folder a level, and lists
every file with its size, SHA-256, the make target that made it and the
commit in ``build/handoff/MANIFEST.txt``. A view that is missing, or older
than its database, is built first by the flow's own view step. None of the
views is kept in the repository.

The views are listed in the following table. LEVEL stands for
``aladfar_acq`` or ``acq_port``, and the partition's views are needed only
for flat timing of the whole block.

=============================== ==================================================================
File in build/handoff/LEVEL     Content
=============================== ==================================================================
``LEVEL.gds``                   layout of the level, at the top merged with the partitions
``LEVEL.lef``                   abstract with pins and obstructions
``LEVEL_slow.lib``              timing view at SS 0.63 V 100 C
``LEVEL_typical.lib``           timing view at TT 0.70 V 25 C
``LEVEL_fast.lib``              timing view at FF 0.77 V 0 C
``LEVEL.v``                     routed netlist, scan chains stitched
``LEVEL.spef``                  parasitics of the routed level
``sdc/LEVEL_MODE.sdc``          constraints of one mode (``high_rate``, ``low_rate``,
                                ``scan_shift``), resolved on the routed database
``sdc/source``                  the constraint files from which the modes are read
=============================== ==================================================================

The north-edge pin order of the top (pin, port, layer and centre, from west
to east) is committed as generated in ``doc/reports/north_pins.csv``, and CI
compares it with the top's database. The pins and their behaviour are given
in the *Aladfar-ACQ interface specification*, and the floorplan and budgets
in the *Aladfar-ACQ design specification*.

The figures below come from the runs listed in *Aladfar-ACQ layout runs*.
The clock, layout and timing figures are those of the routed layouts P12
(partition, commit 610b694) and T17 (top, commit cf61a6c). They come from
the routed clock, layout and cell report R4 and the flat timing F3 on the
flow's netlists and extracted wires, both made at commit 3cd0aed, and from
the sign-off's slack and electrical checks Q10. The power and static-drop
figures come from the release runs S5 and S7 of release 1.0, which S8 and S9
repeat on the same layouts, and the scan chain lengths
from the placed netlist of T16 (T17's top chains have the same lengths in
``make scan-sim``). The comparison of the views with the layout is the
hand-off check of section 6.3 (runs H2 and H3). The figures that come from the
specification or the constraints are fixed.

2 Clocks
========

2.1 Clock sources
-----------------

The chip must provide the clocks of the following table. All functional
clocks are asynchronous to each other.

================== ============ ===============================================================
Clock              Frequency    Source and condition
================== ============ ===============================================================
``clk_core``       1.0625 GHz   chip PLL, south edge centre
``pN_clk_rx_h``    1.0625 GHz   front end N, north edge over port N, frequency-locked to
                                ``clk_core`` at an unknown phase
``pN_clk_rx_l``    531.25 MHz   front end N, low-rate tap, beside ``pN_clk_rx_h``
``scan_clk``       100 MHz      test pin, west edge, scan shift only
================== ============ ===============================================================

Every clock must keep running during a reset. Both clocks of a port must run
whenever the port is in use, because the glitch-free mux needs both to
switch between them. A switch takes at most 9 ns.

2.2 Latency inside the block
----------------------------

The clocks reach the registers through trees and muxes inside the block, and
the chip must launch and capture against these latencies. They are given in
the following table as late arrivals from the block pin, with the derates of
the constraints, in ps.

================ ================================ ============== ============== ======
Clock            To                               SS             FF             Run
================ ================================ ============== ============== ======
``clk_core``     top registers                    335.2 to 355.9 203.5 to 221.8 R4
``clk_core``     SRAM clock pins                  332.2 to 342.1 216.2 to 224.5 R4
``clk_core``     partition pins                   188.3 to 209.3 115.0 to 134.3 R4
``clk_core``     all registers of both levels     355.9 at most  224.5 at most  F3
``pN_clk_rx_h``  partition pin                    6.4 to 6.7     3.4 to 3.7     R4
``pN_clk_rx_l``  partition pin                    6.5 to 7.0     3.4 to 3.7     R4
``pN_clk_rx_h``  registers of port N              269.7 at most  169.9 at most  F3
``pN_clk_rx_l``  registers of port N              268.7 at most  168.7 at most  F3
``scan_clk``     top registers                    654.5 to 675.2 412.6 to 431.0 R4
``scan_clk``     partition pins                   352.5 to 367.5 226.0 to 243.8 R4
================ ================================ ============== ============== ======

Insertion is limited to 600 ps on every functional clock, and ``scan_clk``
is not limited. The skew of ``clk_core`` over the 9,321 clock pins of both
levels is 33.8 ps at SS and 28.5 ps at FF (F3, limit 100 ps). The skew of a
port clock behind the rate mux is 44.8 ps at SS and 42.1 ps at FF in the
partition (R4), and the same from the top pins in flat timing (F3), against
a limit of 80 ps. The mux's four select registers run on the rate clock ahead
of the mux and are held to the same limit as a domain of their own. Their
spread is at most 0.7 ps (F3).

Two groups of port registers are clocked early on purpose, because their
budgets count from the clock edge at the pin (section 2.3). In the port
tree of each partition, the clock gate of the north input registers is
placed on the output of the root buffer, ahead of the rest of the tree. The
seed registers are clocked by buffers of their own in groups of at most 25,
which one feed buffer drives from the tree net three levels up. Both groups
are counted in the skew above, and without them the port domain spreads
18.8 ps at SS and 20.9 ps at FF (R4).

2.3 Pin budgets
---------------

The budgets at the pins are given in the following table as a share of the
period of the clock that the data belongs to. The external figure is the
delay that the chip may use outside the block.

========================== ============== ============ ================ ================
Pins                       Clock          Share        External, high   External, low
========================== ============== ============ ================ ================
``pN_rx_*``                port N         input 45%    423.5 ps         847.1 ps
``pN_seed*``               port N         output 50%   470.6 ps         941.2 ps
``s_axis_*``, ``m_axis_*`` ``clk_core``   40% each     376.5 ps         376.5 ps
========================== ============== ============ ================ ================

The north and seed budgets count from the edge of the port clock at the
block pin, because the port clocks reach no register of the top and the
partition's view carries its own insertion delay. The MAC budgets count
from the mean arrival of ``clk_core`` at the top's registers, which the
resolved SDC names as a reference register of each budget. The minimum
delay outside is 0 ps on every budget, so an input may change at the clock
edge at the pin. Timed with these budgets in all three modes, T17 has a
worst setup slack of +36.5 ps and a worst hold slack of +9.6 ps in the
sign-off's slack check (Q10).

3 Resets
========

Both resets, ``rst_core_n`` and ``pN_rst_n``, are active low and may be
asserted asynchronously. Each is synchronized in two stages in every domain
that it reaches and acts there as a synchronous clear. The sequences that
the chip must follow are given in the following table.

==================== ======================================================================
Event                Requirement and result
==================== ======================================================================
power-up             every clock running, both resets low
reset pulse          low for at least 32 ``clk_core`` cycles and 16 ``pN_clk_rx_l`` cycles
                     (30.1 ns), for each reset
release of           ``s_axis_tready`` rises 4 ``clk_core`` cycles after the synchronized
``rst_core_n``       release, the first channel credits 8 cycles after both resets are
                     released, and the SRAM clear runs for 256 cycles behind them
port reset           ``pN_rst_n`` alone resets port N and disturbs no other port, and its
                     queued, in-flight and later descriptors are reported as DROP_RESET
                     (interface specification, section 2)
functional operation ``test_mode`` and ``scan_en`` held low
==================== ======================================================================

A read at or above the SRAM clear pointer is answered at once, so a
descriptor may be sent in the first cycle in which ``s_axis_tready`` is
high. A burst that runs when ``rst_core_n`` is asserted runs to its end and
its seed leaves, but its response is suppressed.

4 Physical
==========

4.1 Outline and layers
----------------------

The outline is 766.854 x 192.240 um (147,420 um2, 3.99:1) in T17 and lies
under the front-end row. Each partition is 77.004 x 132.840 um in P12. The
symbol buses and port clocks are on the north edge, the seeds, port resets,
port scan pins and ``clk_core`` on the south edge, and the MAC interface,
``rst_core_n`` and the test controls on the west edge. The block routes its signals on M2 to M7. M8 and M9 carry the power
grid, and the supply pins ``VDD`` and ``VSS`` are its M9 straps.

4.2 Reserved M7 stripes
-----------------------

A third of the M7 tracks are kept for the chip's front-end buses in vertical
stripes over the whole die height. The stripes of T17 are given in the
following table, with x from the west edge of the block.

==================== ==================================================
Figure               Value
==================== ==================================================
stripes              37
width                6.912 um (108 M7 tracks at 0.064 um)
pitch                20.544 um
first stripe         x = 10.176 to 17.088 um
stripe k             x = 10.176 + 20.544 k, for k = 0 to 36
share of M7 tracks   33.35% of 11,982 under the stripes, no block wire on them (R4)
free M7 tracks       55.47%, no block wire over the whole height (R4)
==================== ==================================================

The stripes are written as M7 routing blockages in the block's DEF and are
checked in the routed DEF (R4). The abstract is written shape by shape with
the stripes' blockages left out, so a chip router that reads the LEF sees
the stripes free. The abstract written from T16 leaves every stripe open.
The abstract of T17 has not been examined.

4.3 Power feed
--------------

The grid is fed from a bump array over the block at 0.70 V. The array is
given in the following table.

==================== ==================================================
Figure               Value
==================== ==================================================
array                19 x 5 bumps at 40 x 40 um, 16 um pads
first bump           (23.427, 16.120) um, VDD
order                VDD and VSS alternate along each row, rows alternate phase
bumps                48 VDD, 47 VSS
feed points          six M9 nodes under each bump
==================== ==================================================

The feed points are written by the grid step into the sign-off
configuration's power file, which lists every node by layer and position.
The block takes 186.4 mW on the sustained workload at TT 0.70 V (S7), so
about 266 mA flow into ``VDD`` and out of ``VSS``, or about 5.5 mA a VDD
bump.
The static drop inside the block is at most 3% per rail from the bumps, of
which the top has 2.0% and each partition 1.0%. S2 measured 2.91% on both
rails of the top with the stock grid (20.4 mV). With the grid by region of
the specification (section on IR drop) the release run reads 1.27% on VDD
and 1.34% on VSS at the top (8.9 and 9.4 mV, S7), and 0.33% in the
partition (S5).
The bump positions move with the die height, and the feed points of the
current grid are those of ``signoff/aladfar_acq.power.toml``.

5 Scan and test mode
====================

5.1 Chains
----------

The block has 36 scan chains, each with pins of its own, and no chain
crosses a clock domain or a partition boundary. The chains are given in the
following table, with their lengths from the scan shift simulation of the
placed netlists of P12 and T16 (``make scan-sim`` at commit 706c2f2). The
chains of T17 have not been simulated.

=================== ========================= ====================== ======= =========
Chains              Pins                      Domain in function     Flops   Polarity
=================== ========================= ====================== ======= =========
port N, chain 0     ``pN_scan_in[0]`` to      port clock             1,980   true
                    ``pN_scan_out[0]``
port N, chain 1     index 1                   port clock             1,980   true
port N, chain 2     index 2                   port clock             1,979   inverted
port N, chain 3     index 3                   ``clk_core``           418     true
top, chains 0 to 2  ``scan_in[k]`` to         ``clk_core``           1,474   true
                    ``scan_out[k]``
top, chain 3        index 3                   ``clk_core``           1,473   inverted
=================== ========================= ====================== ======= =========

A chain of inverted polarity gives the complement of the bit that entered
it. The longest chain takes 1,980 shift cycles, 19.8 us at 100 MHz. The
chains hold 6,357 of the 6,404 flops of a partition and 5,895 of the 5,905
flops of the top (R4). The flops outside them are the first synchronizer
stages and the rate mux's select chains, which are kept as plain flops, and
flops with an asynchronous reset, which have no scan twin.

5.2 Top registers outside the chains
------------------------------------

The 116 flops of the top listed in the following table are plain flops
outside the chains. The 36 chains therefore keep the cells, order, lengths
and polarities for which the scan shift simulation and the chip's test
programs were written, and no chain net has to be rerouted across the spine.
All of them follow ``scan_clk`` in test mode, and all but ``due_port`` and
``due_hi``, which hold data only, are cleared by ``rst_core_n``. Faults in
their logic are not covered by scan patterns.

=============================================== ====== ========================================
Registers                                       Flops  Function
=============================================== ====== ========================================
``u_state_engine.u_req_tx.credit_wait``         48     cycles a CFG of each port has waited
``u_state_engine.u_req_tx.last_cfg``            8      last message to each port was a CFG
``u_state_engine.u_req_tx.port_stopped``        8      port taken as stopped
``u_state_engine.due_live``, ``due_port``,      17     oldest record of the scanned port,
``due_hi``                                             for the overdue check
``u_state_engine.due_prescaler``                11     2,048-cycle tick of the overdue check
``u_state_engine.due_seen``, ``due_ticks``      24     ticks for which each port's oldest
                                                       record has been due
=============================================== ====== ========================================

5.3 Test-mode set-up
--------------------

``test_mode`` high selects ``scan_clk`` for every register of both levels
but the select chains of the glitch-free muxes. ``scan_en`` high shifts and
low captures. The only clock gate, on the 576 north input registers of each
partition, has its test enable on ``scan_en``, so it is open in shift. In
capture it follows its functional enable (an INIT armed or a capture
running), and those registers hold their value otherwise. Both resets must
be held high during shift, so that the reset synchronizers leave the chains
alone. The select synchronizers of the eight glitch-free muxes are not
scanned and hold no test state, and the line clocks may run during shift.
The ``scan_shift`` mode times the chain pins at 100 MHz with 40% of the
period outside, from the mean ``scan_clk`` arrival. While the chains shift,
every scan flop takes its scan input, so nothing inside captures the
functional inputs, and the chip reads no functional output. The chip must
change the functional inputs (symbol buses, valid, burst markers, lanes,
``s_axis_*`` and ``m_axis_tready``) only from 50% to 80% of the shift period
after the rising edge of ``scan_clk``, or hold them. The seeds and the MAC
outputs keep the chain outputs' 40% outside. The scan shift simulation
drives every functional input from noise that changes at both ``scan_clk``
edges and between them, and every chain still shifts exactly.

No sign-off mode times scan capture. Inside each partition, the port
registers that take data from core registers (the core-to-port crossings)
are not repaired for hold under ``scan_clk``, since the core and port trees
of a partition are balanced apart. Test patterns must mask the capture of
those registers.

6 Timing views
==============

6.1 Corners
-----------

Each level has one timing view a corner, written from the routed database
in a session of its own, as given in the following table. The SRAM has a
typical view only, which serves every corner.

========== =========================== ================================================
Corner     Conditions                  Files
========== =========================== ================================================
slow       SS, 0.63 V, 100 C           ``LEVEL_slow.lib``, setup and hold
typical    TT, 0.70 V, 25 C            ``LEVEL_typical.lib``, power and typical timing
fast       FF, 0.77 V, 0 C             ``LEVEL_fast.lib``, hold
========== =========================== ================================================

ASAP7 has one set of extraction rules, so ``LEVEL.spef`` serves all three
corners. The views are written from the flow constraints with every clock
and both rates at once, without driving cells, so that one view serves every
mode.

6.2 Loading the views
---------------------

A chip that places the block as a macro reads ``aladfar_acq.lef`` and the
Liberty view of each corner. The views' setup and hold arcs already hold the
block's 5% derates, and their clock-to-output arcs do not, so the chip must
time the block with a cell-delay derate of 0.95 early and 1.05 late, and
with no derate on timing checks. In each mode the chip disables the arcs of
the clocks that the mode does not use, as the top does with its partitions
(*Aladfar-ACQ timing constraints*, section 5). The views give every clock pin its arcs,
and case analysis on a mode pin does not reach inside them.

Flat timing of the whole block reads ``aladfar_acq.v`` with ``acq_port.v``
linked under each ``u_portN``, the top's SPEF and a copy of the partition's
SPEF under each instance path, the cell libraries of the corner and the
SRAM's typical view. The top's netlist holds its fill and tap cells, which
have no timing view and are linked from the cell LEFs. Each mode's SDC is read with its
clocks propagated. It names its reference registers and needs neither the
source files nor the project's SDC helper, which the files in ``sdc/source``
source by paths from the project's root.

6.3 Checks of the views
-----------------------

``make handoff-checks`` checks each view as an integrator reads it. The
LEF of each level is compared with its GDS (outline, and every pin's name,
layer and rectangle). Each mode's SDC is read back on the hand-off netlist,
where a warning about an object that the netlist lacks fails. The Liberty
views are timed on a few pin arcs at each corner (north input setup and
hold, seed and MAC clock to output, scan input and output) against the same
arcs timed on the routed level with the sign-off SPEF. An arc may differ by
5 ps or 3% of its value, whichever is larger, which keeps a view's error
inside the uncertainty that every clock carries. The results are given in
*Hand-off view checks*.

The top's views are written on an extraction of the final DEF with the
sign-off's rules and via resistances, which is also the top's hand-off SPEF
and equals the sign-off's SPEF of T17 (115.1 pF of wire capacitance). The
partition's views and SPEF come from the flow's own extraction, which holds
8.8% more wire capacitance than the sign-off's (64.2 against 59.0 pF on
P12), and its views still lie within the tolerance.

On the release layouts (P12 and T17) every check passed at both levels in
runs H2 and H3. The largest Liberty differences are given in the following
table.

=========== ======= ======= =======
Level       SS (ps) TT (ps) FF (ps)
=========== ======= ======= =======
acq_port    6.1     3.5     2.9
aladfar_acq 13.5    9.7     7.4
=========== ======= ======= =======

The top's largest difference is the minimum clock to output of
``s_axis_tready``, where the view is 13.5 ps early at SS. It is the same on
the hand-off SPEF, so it lies in the timing model and not in the parasitics.
The earlier views of the top, written on the flow's own extraction (7% more
wire capacitance), missed on up to 7 of 20 arcs by up to 28.0 ps (run H1).

7 Estimates resting on the SRAM model
=====================================

The SRAM (``fakeram_256x128``) has a typical timing view only and no
layout, and its power is counted at a fixed value. The figures that rest on
it are therefore estimates, as given in the following table.

=================================== =================================================================
Figure                              Basis
=================================== =================================================================
timing to, from and through the     the typical arcs at every corner, with 0.90 and 1.10 derates in
SRAMs at SS and FF                  place of the cells' 0.95 and 1.05
SRAM clock arrival and slew         332.2 to 342.1 ps and 85.6 ps at SS (R4), on the typical pin
                                    capacitance
block power                         3 mW for each SRAM (12 mW of 186.4 mW, S7), fixed in the sign-off
                                    configuration
static drop of the top              1.34% (S7), counted with the same 3 mW for each SRAM
merged GDS                          the SRAM cells are empty, so the chip must merge the macros'
                                    own layout
=================================== =================================================================

8 Traffic assumptions
=====================

The block relies on the following behaviour of the MAC and the front end:

* Descriptors come in order of grant start across all ports, at least 256
  ``clk_core`` cycles ahead of the grant start.
* At most four descriptors are outstanding for a port beyond its running
  burst. A further one is dropped and reported, and the input never stalls
  for it.
* Bursts of one port start at least 800 port cycles apart, in cycles of
  the earlier burst's rate.
* Grant starts of one port are at least 800 port cycles apart, in cycles of
  the earlier grant's rate, whether or not the ONU sends.
* The marker ``pN_rx_sob`` falls inside the grant window, which is 4
  time-count steps either side of the grant start as the port sees the
  count (interface specification, section 4.3).
* ``pN_rx_valid`` is high in every cycle of the preamble. A gap aborts the
  burst.
* The MAC loads the time count with SET_TIME and sends SET_FILTER and
  SET_INFLATION ahead of the descriptors that are to use them.

The seed leaves at most 800 port cycles after the cycle in which
``pN_rx_sob`` is high, which sets the length of the equalizer's payload
delay line. ``s_axis_tready`` is low only in the cases of section 6.1 of the
interface specification, and apart from ``rst_core_n`` for at most 50 cycles
at a time. A report that finds the status queue full is counted and given in
a later LOST report, so the MAC may hold ``m_axis_tready`` low without
stalling the block.
