.. ============================================================================
.. X1_X8_eco1.rst : ECO 1 on the routed top of release 1.0.1
.. ============================================================================

=====================================
X1 to X8: ECO 1 on the routed top
=====================================

ECO 1 changes the top's RTL (stopped port clocks and the floor of
``cfg_r``) and brings the change into release 1.0.1's routed top as a
scripted stage. The patched RTL is synthesized as the top always is.
``scripts/eco_patch.py`` compares that netlist with the routed one endpoint
by endpoint (registers, macro inputs and output ports, matched by name) by
random simulation, and copies the new cone of every endpoint that differs,
reusing every old net of equal value. Two kinds of kept cell in the RTL
mark where the change enters old logic: the OR that forms ``port_off`` from
each port's synchronized reset, and the AND that gates ``do_dispatch``. The
patch splices each into the old net that carries the signal it replaces,
so that the old logic behind it stays as routed. ``flow/aladfar_acq/eco1.tcl``
then adds the cells, removes those left without a reader, places the new
ones beside their nets with every old cell locked, repairs timing on new
cells only, and routes incrementally.

The runs are given in the following table. Slack is that of the stage's own
extraction at SS (setup) and FF (hold). All ran on release 1.0.1's routed
top (T17), whose own figures are +36.3 ps and +9.7 ps.

===== ================================ ======== ======== ======= ========= ======== ==============
Run   Change                           Copied   Removed  Setup   Hold FF   DRC      Verdict
===== ================================ ======== ======== ======= ========= ======== ==============
X1    credit gate inside do_dispatch,  1,627    985      -705.8  +10.9     0        setup missed
      overdue check in one cycle,
      no repair
X2    overdue check registered,        2,130    1,611    -60.0   \-        7,019    stopped at
      repair of new cells                                placed            at pass  14 passes
                                                                           14
X3    do_dispatch spliced through a    664      63       +36.3   +8.5      0        48 flops on
      kept AND                                                                      one leaf
X4    at most 4 new flops a clock      664      63       +36.3   +11.1     0        equivalence
      leaf                                                                          fails (Q16)
X5    registers of the new netlist     664      63       +36.3   +11.1     0        42 registers
      named as the routed ones                                                      differ (Q17)
X6    overdue check by ticks after     1,117    184      +13.3   +8.6      0        11 registers
      the grant block; endpoints                                                    differ, 21
      judged on the spliced netlist                                                 undecided (Q18)
X7    request products copied whole    1,451    511      +36.3   +8.0      0        11 registers
                                                                                    differ (Q19)
X8    reuse only across the same       1,491    594      +13.2   +4.6      0        equivalence
      splices                                                                       passes (Q20)
===== ================================ ======== ======== ======= ========= ======== ==============

X1 placed the new cones unrepaired. Its worst path ran from ``scan_port``
through the 8-way mux of the oldest record's grant start, a 13-bit ripple
subtraction and the compare into ``port_stopped``, 1,961 ps against 1,256.
The record and its port are now registered before the subtraction (review
case E9).

X2 still gated ``do_dispatch`` inside the state engine, so every register
behind that signal (record pushes, SRAM requests, INIT loads, queue pops)
differed from the routed netlist and was copied with its cone: 2,130 cells
in, 1,611 out. After repair the placed setup slack was -60 ps on old paths
that the new cones joined (``clear_ptr``, ``ram_we``, ``s_axis_tready``),
and the detailed router went from 17,797 violations to 3,979 and back up to
7,019 by pass 14, so the run was stopped.

X3 moves the credit gate to a kept AND after the release's ``do_dispatch``
logic and splices it into the two old nets that carry that signal. It
routed clean and kept the release's setup slack, but all 48
``credit_wait`` flops joined one clock leaf. X4 gives each leaf at most
four new flops. The sign-off's equivalence check then failed on 4,249
registers, because synthesis gave many registers another suffix of their
kind (``$_SDFFE_PP0P_`` for ``$_DFFE_PP_``) and the check pairs registers
by name. X5 names the new netlist's registers as the routed ones, which
left 42 registers that really differed: queue counts and read pointers
and two SRAM address bits.

Those registers read ``do_dispatch`` through logic that synthesis had
merged, so they never reach the spliced net, while random simulation with
the old netlist's values in the splice hid the difference. From X6 on the
patch compares every endpoint with the old netlist as it will be once
spliced, and takes as changed every endpoint whose new cone reads a splice
that its old cone does not reach. X6 also brings the final overdue rule,
after the testbench showed that the first one took live ports as stopped
after a SET_TIME (review case E10). The check then left 11 queue registers
different, on rare events that the simulation missed through reused old
nets, and 21 bits of the request products undecided. X7 copies the
products' cones whole, which settles them. X8 reuses an old net only if
its cone reaches exactly the splices that the new net's cone reads, and
the equivalence passes (Q20). Setup fell to +13.2 ps, and hold to +4.6 ps at FF, both in the
stage's own extraction. The cells, the reasons for each removal and the
clock leaves are listed in the generated report
``doc/reports/eco1_changes.rst``.

The testbench's two new runs were run on release 1.0.1 and fail there, as
they must. The first lines are::

  BENCH FAIL 3657.380 ns port_stop: desc 25 port 3: expected report code 5 port 3 onu 101 info 0x0000 (0x57940000), seen code 4 port 3 onu 105 info 0x0000 (0x47a40000)
  BENCH FAIL 4245.187 ns port_stop: desc 28 port 0 onu 11: no seed within 800 port cycles of the marker, expected ec229bdbc196244196ec2d65843028a6
  BENCH FAIL 1210.425 ns filter_floor: desc 0 port 0 onu 50: expected seed 2b32e4028094fd80942b3d1c1a200578, seen 2bb2ec002010ffe0102bbd141e700b38

On the patched RTL every one of the twelve runs printed BENCH PASS, in the
sign-off's bench and in the four-state simulator.

After the record's runs
=======================

The ECO's whole run S12 on X8 then found 131 shorts (lvs), 262 nets with
no or partial parasitics, and spacing faults on M2 to M6 around the state
engine (drc), although the stage's incremental route had ended with no
violation. The router's own check of the whole block on the saved
database found 1,725 violations (402 shorts) where the released top has
none: the incremental route had judged only the places where it routed.
X10 checks the whole block after the route and routes the nets in
violation again, 862 nets in its first round; the second check found
none, and the stage's setup and hold came out at +16.6 ps and +7.8 ps
(FF). S12 also could not run power and ir, because the new registers had
been created without the escaped brackets that the released registers'
names carry; X9 and X10 escape them.

