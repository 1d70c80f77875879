.. ============================================================================
.. T11_T13_top_grid_and_cells.rst : top grid by region, top cell count
.. ============================================================================

=========================================================
T11 to T13: top grid by region and the top's cell count
=========================================================

1 Static drop (T11)
===================

The whole sign-off run S2 failed ``ir`` at the top::

    drop/VDD  2.911 % (at most 2), 20.4 mV at u_port6 (591.6, 120.69)
    drop/VSS  2.9106 % (at most 2), 20.4 mV at u_port7 (674.784, 120.69)

The sign-off draws each partition's 18.04 mW from its M5 straps along their
middle row. The placement stage's own estimate read 0.58%, because it ran in
the router, whose solver spreads a macro's current over all of its straps.
The estimate now runs in OpenROAD on a stage's DEF with the platform's sheet
resistances (``drop-top``) and read 2.83% and 2.90% on the T10 grid, within
0.1% of the sign-off.

Making one layer ideal at a time on the grid stage showed where the drop
lies (VDD): M5 ideal 0.48%, M6 1.89%, M7 1.98%, M8 and M9 1.95%, V5, V6 and
V7 to V8 2.70% to 2.77%. The current enters the partition straps on one row
and reaches M7 along the one or two M6 straps next to it, with one M7 pair
in each 20.5 um stripe period. The specification's section on IR drop gives
the calculation. The grid over each partition now has M6 pairs of 0.544 um
every 2.16 um in place of the core grid's 0.288 um every 4.32 um, and five
M7 pairs of 0.544 um in each free width between the reserved stripes; M8
and M9 pairs go from 8.0 to 5.6 um. 0.544 um is the widest width that the
technology's width table allows on M6 and M7, which the earlier trial grid
(M7 pairs of 2.0 um) broke.

2 Cells (T12, T13)
==================

T10 placed 44,352 top cells for 19,415 from synthesis. Three causes were
found and fixed at their source:

- The router's repair at global route buffered 5,935 nets "into or over
  blocks that need sharper edges", a cure against switching neighbours that
  no sign-off limit asks for. The tool setting that keeps repairs to the
  judged limits took the slew-repair buffers from 7,283 to 785.
- 4,722 hold buffers sat on the north inputs of ports 0, 1, 2, 6 and 7,
  five to seven on a bit. The partition view asks up to 45 ps of hold from
  ``rx_sym`` against ``scan_clk``, and the shift mode timed the functional
  inputs with a minimum of 0 at the mean ``scan_clk`` arrival. While the
  chains shift every scan flop takes SI, so nothing captures those inputs:
  the shift mode now gives them 50% to 80% of the period from the mean
  ``scan_clk`` arrival, the flow no longer times them on ``scan_clk``, and the
  scan shift simulation toggles them at both edges and between them. The
  sign-off's ``constrained`` check refuses a port with no delay in a mode
  (4,731 inputs and 1,064 outputs in a first try), so the functional ports
  keep a budget there, and its ``lock`` check refuses a budget against the
  pin in an unlocked file, so every budget counts from the mean arrival.
- 1,358 hold buffers sat on the SRAMs' write-data pins. Each SRAM clock pin
  hung one level above the leaf of its port registers behind a buffer of
  its own 84 um up the channel, about 80 ps after the registers at SS,
  against the macro's 50 ps of hold. Two levels up leaves 620; three levels
  missed setup by 111 ps.

3 Figures
=========

The runs are given in the following table. Timing is the flow's routed
figure at SS (setup) and FF (hold); ir, slack and constrained are the
sign-off's, with ``--only`` on the run's build folder.

===== ============================== ============ ============ ======== ==================
Run   Change                         Setup (ps)   Hold (ps)    Cells    Sign-off
===== ============================== ============ ============ ======== ==================
T10   (S2's layout)                  +12.6        +8.4         44,352   ir 2.91% FAIL
T11   grid by region                 +28.3        +6.9         44,513   ir 1.42% and 1.30%
T12   repair scope, shift budgets    +31.3        +7.2         34,074   slack and electrical PASS
T13   SRAM clocks two levels up      +29.9        +2.8         32,951   slack, constrained, sdc PASS
===== ============================== ============ ============ ======== ==================

T11 to T13 use the partition views of P7. The hold buffers fell from 7,342
to 1,425 and the slew buffers from 7,283 to 852; the setup buffers rose
from 3,694 to 5,254 and were not studied further.

4 Not checked
=============

The trial layouts were judged with ``--only`` runs; ``drc`` and the other
layout checks ran only in the whole run that followed. The flow's drop
estimate leaves the top cells' own power at the solver's default.
