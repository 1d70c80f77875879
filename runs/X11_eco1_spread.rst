.. ============================================================================
.. X11_eco1_spread.rst : ECO 1 cells spread, fewer buffers, reuse in splices
.. ============================================================================

=================================================
X11: ECO 1 with fewer nets rerouted
=================================================

1 Cause
=======

S15 judged layout X10 and found 4,443 nets rerouted against the ECO's goal
of 3,283. The sign-off's figure counts every net of the ECO's database
whose pins or wires differ from release 1.0.1's routed top, and every net
that is gone. Read from the DEFs of S15's frozen check, the 4,443 nets are
made up as follows.

==================================== ======== ========
Nets                                 X10      X11
==================================== ======== ========
new, or with other pins              2,820    2,197
gone with the removed cells          652      648
same pins, other wires               971      236
total (sign-off's nets_rerouted)     4,443    3,081
==================================== ======== ========

Two causes stand out. First, the stage placed every new cell at the mean
place of the cells on its nets, and the cells of one new cone therefore
met at one point. The legaliser then packed 642 of X10's 2,029 new cells
into 17 x 10 um beside the state engine. The first detailed route there
ended with 1,725 violations and the message that more nets than tracks
meet, and the check rounds that cured them, with the router's own moves of
neighbouring wires, changed the wires of 971 nets whose pins stayed the
same. Second, the repair after placement adds a new net with every cell.
X10 added 2,029 cells for the patch's 1,501. In X11b the stage's log shows
that the repair found 667 setup ends at -223 ps on the new cones and added
522 cells, 373 of them buffers of setup repair. The patch itself also
copied the cones of the ten splices whole, without reusing old nets of
equal value; reuse there saves 257 of its 1,491 cells.

2 Fixes
=======

- The new cells keep one free site on each side and are spread by a
  global placement to a density of 0.6 from their mean places, with every
  old cell locked (``ECO_PADDING``, ``ECO_DENSITY``).
- A first setup repair only sizes, swaps threshold voltages and pins and
  rebuilds cones (``ECO_SETUP_FIRST_ARGS``), and the second one buffers
  what is left.
- The splices' cones reuse old nets by the same rule as every other cone:
  only where the old net's cone reaches the roots of exactly the splices
  that the new net reads (``scripts/eco_patch.py``). The patch's estimate
  fell from 1,501 to 1,244 cells added and from 2,189 to 1,847 nets. The
  goals stay as they were set before the first whole run.

3 Runs
======

The trials ran on the same patch as X10 unless noted, from release 1.0.1's
routed top of the same build, each into a folder of its own, and each was
judged by ``signoff run signoff/aladfar_acq_eco1.toml --only frozen,goals``
with ``-D top_build`` set to its folder. Slack is that of the stage's own
extraction at SS (setup) and FF (hold). The following table gives them.

====== ============================== ======== ======== ======= ======= ======== ========
Run    Change                         Added    By       Setup   Hold    Check    Nets
                                               repair   (ps)    FF      round    rerouted
====== ============================== ======== ======== ======= ======= ======== ========
X10    (S15)                          2,029    \-       +16.6   +7.8    1,725    4,443
X11a   spread to 0.7                  2,003    574      +32.9   +8.5    0        3,810
X11b   spread to 0.6, one free site   1,973    522      +17.8   +6.8    0        3,682
X11c   as b, two sites, sizing first  1,849    374      +23.7   +9.4    0        3,482
X11d   as b, sizing first             1,923    472      +36.3   +8.8    0        3,626
X11e   as c, reuse in splices         1,651    431      +10.7   +9.2    0        3,236
X11f   as d, reuse in splices         1,516    291      +9.7    +9.9    0        3,081
====== ============================== ======== ======== ======= ======= ======== ========

X11f's settings were committed as X11, and ``make eco1-layout`` in the
project's build gave the same change log and figures. Q25 (``--only
frozen,goals,equiv,rtl,structure,size``) then passed frozen, equivalence
with the patched synthesis and with the patched RTL, structure and size,
and every goal of the ECO::

  pass cells_added: 1516 (at most 2251)
  pass cells_removed: 590 (at most 897)
  pass cells_moved: 0 (at most 0)
  pass cells_resized: 0 (at most 0)
  pass nets_rerouted: 3081 (at most 3283)

The goals item itself reported an error in Q25 only for the three
figures (bench period, seed latency, die area) that the checks left out by
``--only`` measure. The rtl check proved 6,008 of 6,021 registers and left
13 request-product bits to 64 random runs of 20,000 cycles, with no
difference, as in S15.

4 Testbench
===========

The same commit changes the ECO's testbench and records, not its RTL.
S15 left two of the ECO's mutants alive. Mutant 6 stops the overdue count
at 2, and the sign-off mutates one compare cell of the eight ports' counts
(its list names the line, not the port). Applied by hand to one port at a
time, it failed the earlier bench in ports 3, 4, 5 and 6, which were found
stopped through that count, and passed in ports 0, 1, 2 and 7, which were
found otherwise or never. ``port_stop`` now stops ports 1 and
2 idle beside port 3, and ports 0, 6 and 7 idle with an INIT in flight
beside port 4's burst, so every port is found once from an overdue record.
With the mutation applied by hand in every port, and in port 0 alone, the
bench group now gives::

  BENCH FAIL 11524.021 ns port_stop: desc 21 port 5 onu 101: no report within 6400 cycles from milestone 1
  BENCH FAIL 28558.207 ns port_stop: desc 136 port 0 onu 114: no report within 6400 cycles from time 0x2cc800 (cycle 23915)

Mutant 97 holds the reset term of the overdue sample (``due_live``) at 1.
A port's overdue count is cleared in every cycle in which the port is in
reset or taken as stopped, and its records are marked dropped in the first
such cycle, so a sample taken in reset never reaches the count. A shadow
register in a scratch copy of the RTL differed in none of the twelve runs.
No run can see it at the pins, and no proof of that was run. It stays a
listed survivor.

``silent_late`` brought its three rounds of repeats 1,600 time units apart
only for prior scale 7, which R of 737 no longer reaches; they now come
200 units apart in one block. The twelve runs took 31.1 s of processor
time together in the bench group on the working tree (36.3 s before).
Coverage stayed at 98.6% of lines and 96.6% of branches.

``make eco1-faults`` (part of ``make eco1-own``) builds the testbench and
records of release 1.1 with the released RTL and with the patched one.
Its first lines on release 1.0.1 are::

  BENCH FAIL 3656.438 ns port_stop: desc 23 port 3: expected report code 5 port 3 onu 101 info 0x0000 (0x57940000), seen code 4 port 3 onu 105 info 0x0000 (0x47a40000)
  BENCH FAIL 1210.425 ns filter_floor: desc 0 port 0 onu 50: expected seed 2b32e4028094fd80942b3d1c1a200578, seen 2bb2ec002010ffe0102bbd141e700b38

Both runs print BENCH PASS on the patched RTL. With the patched RTL in the
place of the released one, both pass there too and the check is refused.

5 Not done
==========

The trials were not judged by the drc, lvs or slack checks; X11 is judged
by them in the runs that follow (``runs/index.rst``). A stage with two free
sites and the reuse in splices (X11e) gave more nets than one site (X11f),
because its repair added 140 more buffers; the cause of that was not
looked into.
