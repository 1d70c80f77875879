.. ============================================================================
.. integration.rst : hand-off views and chip-level requirements
.. ============================================================================

================================
Aladfar-ACQ integration notes
================================

1 Hand-off
==========

Aladfar-ACQ is delivered as one hard block, ``aladfar_acq``, with its eight
port partitions and four SRAMs placed inside. The views are listed in the
following table. ``make top`` rebuilds every view from a checkout with the
installed tools into ``build/flow_top/views``, and none of them is kept in
the repository. The north-edge pin order and the clock report are also
committed, as generated, in ``doc/reports``.

===================== =========================================================================
View                  Content
===================== =========================================================================
GDS                   merged layout of the top, the partitions and the SRAM macros
LEF                   abstract with pins, routing blockages and the free M7 tracks
Liberty               timing views at the slow (SS 0.63 V 100 C) and fast (FF) corners
netlist               Verilog of both levels, scan chains stitched
SPEF                  parasitics of both levels at the slow and fast corners
SDC                   one file for each mode (``high_rate``, ``low_rate``, ``scan_shift``)
north-edge pin order  north pins from west to east with their positions, written by the pin
                      placement script
clock report          insertion delay and skew of every clock in each mode, from the routed
                      database
===================== =========================================================================

The pins and their behaviour are given in the *Aladfar-ACQ interface
specification*, and the floorplan and budgets in the *Aladfar-ACQ design
specification*. Whether the block is signed off, and its measured figures,
are stated in the README.

2 Clocks and resets
===================

The chip must provide the clocks of the following table. All functional
clocks are treated as asynchronous to each other.

================== ============ ===============================================================
Clock              Frequency    Source and condition
================== ============ ===============================================================
``clk_core``       1.0625 GHz   chip PLL, south edge centre
``pN_clk_rx_h``    1.0625 GHz   front end N, frequency-locked to ``clk_core``
``pN_clk_rx_l``    531.25 MHz   front end N, low-rate tap
``scan_clk``       100 MHz      test pin, scan shift only
================== ============ ===============================================================

Every clock must keep running during a reset. Both clocks of a port must
run whenever the port is in use, because the glitch-free mux needs both to
switch between them. A switch takes at most 9 ns.

Both resets, ``rst_core_n`` and ``pN_rst_n``, are active low and may be
asserted asynchronously. Each must stay low for at least 32 ``clk_core``
cycles and 16 ``pN_clk_rx_l`` cycles (30.1 ns). The block may be reset at any time, and a port reset disturbs no other
port. ``s_axis_tready`` rises 4 ``clk_core`` cycles after the synchronized
release of ``rst_core_n``. In functional operation ``test_mode`` and
``scan_en`` must be held low.

3 Physical
==========

The outline is 4:1 and lies under the front-end row, with the symbol buses
and port clocks on the north edge, the seeds, port resets, port scan pins
and ``clk_core`` on the south edge, and the MAC interface, ``rst_core_n``
and the test controls on the west edge. The first size is 630 x 157 um. The
final outline is in the LEF.

The block routes on M1 to M7. A third of the M7 tracks are left free over
the whole die, in evenly spaced vertical stripes, for the chip's front-end
buses. M8 and M9 carry the power grid, which is fed from a bump array over
the block. The stripe positions, the bump pitch and the bump positions are
set by the layout scripts and can be read from the LEF and the GDS. The
static IR drop inside the block is at most 3% per rail, counted from the
bumps, with 3 mW for each SRAM.

4 Scan
======

The scan chains are listed in the following table. A chain never crosses a
clock domain or a partition boundary.

=================== ========================= =======================================
Level               Pins                      Chains
=================== ========================= =======================================
port partition N    ``pN_scan_in[3:0]``,      0 to 2 port clock, 3 ``clk_core``
                    ``pN_scan_out[3:0]``
top                 ``scan_in[3:0]``,         0 to 3 ``clk_core``
                    ``scan_out[3:0]``
=================== ========================= =======================================

There are 36 chains in all. ``test_mode`` high selects ``scan_clk`` for every
register, and ``scan_en`` high shifts. Every clock gate is held open in
shift, which keeps shift power low at 100 MHz. The select synchronizers of
the eight glitch-free muxes are not scanned. The chain lengths are given in
the README.

5 Pin budgets
=============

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

The budgets are counted from the mean arrival of the clock at the block's
registers. The chip must therefore launch and capture against the block's
clock insertion delay, which is at most 600 ps from the block pin and lies
inside the front end's launch window. The figures for each mode are in the
Liberty views and the clock report. Skew is at most 80 ps inside each port
domain and 100 ps on ``clk_core``.

6 Traffic assumptions
=====================

The block relies on the following behaviour of the MAC and the front end:

* Descriptors come in order of grant start across all ports, at least 256
  ``clk_core`` cycles ahead of the grant start.
* At most four descriptors are outstanding for a port beyond its running
  burst. A further one is dropped and reported, and the input never stalls
  for it.
* Bursts of one port start at least 800 port cycles apart.
* The marker ``pN_rx_sob`` falls inside the grant window, which is 4
  time-count steps either side of the grant start as the port sees the
  count, a few port cycles late (interface specification, section 4.3).
* ``pN_rx_valid`` is high in every cycle of the preamble. A gap aborts the
  burst.
* The MAC loads the time count with SET_TIME and sends SET_FILTER and
  SET_INFLATION ahead of the descriptors that are to use them.

The seed leaves at most 800 port cycles after the cycle in which
``pN_rx_sob`` is high, which sets the length of the equalizer's payload
delay line. ``s_axis_tready`` is low only in reset and for at most 64
cycles while a SET_FILTER is sent to the ports. A report that finds the
status queue full is counted and given in a later LOST report, so the MAC
may hold ``m_axis_tready`` low without stalling the block.
