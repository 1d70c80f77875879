.. ============================================================================
.. X12_eco2.rst : ECO 2 on the routed top after ECO 1
.. ============================================================================

=================================================
X12: ECO 2, report code of a full queue
=================================================

1 Cause
=======

The report register of the packet parser gave a descriptor that found its
queue full the code DROP_RESET whenever its port was in reset or taken as
stopped, and queued that report at once. The descriptors of the same port
that fitted into the queue were marked dropped there and reported later,
in order, by the state engine. The at-once DROP_RESET therefore overtook
them, which only DROP_FULL may do (interface specification, section 6.2).
Six descriptors back to back for port 5 held in reset gave DROP_RESET for
ONU 104 first and ONUs 100 to 103 after it.

The mend gives such a descriptor DROP_FULL in every case
(``rtl/top/axis_rx.sv`` in ``eco/eco2.patch``, on ECO 1's sources). No
other path reports a drop at once: the state engine drains a port's dropped
records and queue entries oldest first. In gates the change is one bit of
the report code: the patch finds one changed endpoint, the D input of
``u_axis_rx.report[26]``, copies one OR gate and removes the eight cells of
ECO 1 that selected the port's off state.

2 Fixes
=======

The stage is ECO 1's (``flow/aladfar_acq/eco.tcl``), run on ECO 1's routed
top with three settings of its own (``ECO_SETTINGS_eco2`` in the top's
``config.mk``):

- no spread (``ECO_DENSITY=0``): one gate is placed at the mean place of
  its nets and legalised;
- no repair (``ECO_REPAIR=0``): in X12a the repairs added 4 slew buffers
  and 24 hold buffers on old nets that met their limits too narrowly for
  the repairs' margins, although those paths met timing in ECO 1's
  sign-off;
- wires kept on nets that only lose readers (``ECO_KEEP_TRIMMED=1``): in
  X12b the router took up and laid again the wires of the 17 nets that fed
  the removed cells, and moved the wires of 23 neighbouring nets with
  them.

The patch's estimate of the nets now counts every net of the removed
cells as well as the nets that it connects (``scripts/eco_patch.py``).
The first estimate was 4 nets, and the goal of 6 set from it could not
hold, since the 8 gone nets and the 17 nets that lose readers count in the
sign-off's figure. The estimate is now 28, and the goal is half again, 42.
It was set before the first sign-off run on the ECO (Q27). The same
estimate for ECO 1 rises from 1,847 to 2,485 nets, against 3,081 measured
in S18.

3 Runs
======

Each trial ran from ECO 1's routed top of the project's build, on the same
patch, in about 25 s. The nets are the sign-off's comparison with ECO 1's
DEF, read from both DEFs by the same rule (nets new or with other pins,
gone, and with the same pins but other wires).

====== ========================== ===== ======= ======= ====== ====== ======= ========
Trial  Settings                   Added Removed Changed Gone   Moved  Nets    Verdict
====== ========================== ===== ======= ======= ====== ====== ======= ========
X12a   ECO 1's (repairs, padding) 29    8       \-      \-     \-     \-      too many
                                                                              cells
X12b   no spread, no repair       1     8       20      8      23     51      Q27: goal
                                                                              missed
X12c   X12b, trimmed wires kept   1     8       20      8      4      32      Q28
====== ========================== ===== ======= ======= ====== ====== ======= ========

The changed nets include the one new net. At the routed stage X12c's
timing is that of ECO 1's layout within 0.4 ps: setup +9.7 ps at SS and
hold +9.9 ps at FF in the stage's own timing, which the sign-off's runs
replace. The router's check of the whole block found no violation, and no
check round ran.

The kept wires of the trimmed nets end where the removed cells' pins
were. They are part of their nets, so extraction and LVS see them, and
the router's check, the DRC deck and LVS judge them with the rest of the
layout.

4 Not run
=========

X12a and X12b were not given to the sign-off beyond Q27 on X12b. The
timing effect of the kept wires is within the stage's figures above; the
sign-off's timing of X12c is in its own runs.
