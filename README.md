# Aladfar-ACQ

Aladfar-ACQ is the eight-port burst-mode Kalman acquirer of a 100G coherent
PON OLT receiver. For every upstream burst it runs a five-state extended
Kalman filter (three polarization angles, carrier phase, frequency offset) on
16 captured preamble symbols and returns a Jones-matrix, phase and frequency
seed to the equalizer within 800 port cycles. The top keeps a 128-bit saved
state for each of 1,024 ONUs in four SRAMs, seeds every burst from its ONU's
last result and writes the new result back. The block is implemented in
ASAP7 at 1.0625 GHz in two hardened levels: the top `aladfar_acq` and the
port partition `acq_port`, placed eight times.

![Placed cells of the routed top and its partitions](doc/images/aladfar_acq_layout.png)

The picture shows the placed cells of the routed top after ECO 1 (run X8,
whose placement X10 keeps; the ECO's cells are drawn as spine logic) with the
cells of the routed partition (run P12) drawn into each of its eight
instances: partition logic in green, the top's spine logic in blue, port
buffers in red (the band above the partitions and the partitions' own at
their edges), clock buffers in white, hold buffers in violet, and the four
SRAMs in olive at the ends. Fill and taps are left out.

## Status

**Release 1.1 (ECO 1) is not signed off.** Release 1.0.1 (commit `0508138`,
tag `release-1.0.1`) remains the signed-off release (S8 and S9 gave SIGNOFF
PASS at both levels with the release bars). Release 1.1 is release 1.0.1
with ECO 1, a functional change of the top brought into its routed top by a
scripted stage (`eco/`, `flow/aladfar_acq/eco1.tcl`, run record
`runs/X1_X8_eco1.rst`). It fixes the two faults that release 1.0.1 listed:

- a port whose clock stops no longer holds the other ports or the MAC
  interface; the top takes it as stopped and treats it as a port held in
  reset until its `pN_rst_n` (interface specification, section 2.1);
- SET_FILTER raises an R below 737 to 737 and reports the R that was sent
  (CLAMPED, code 9).

Each fault has a testbench run that fails on release 1.0.1 and passes on
release 1.1 (`port_stop`, `filter_floor`; verification document, section 7).
The ECO's design review (ten cases) is in `doc/design_review.rst`, section 3.

The ECO's whole sign-off run S12 (`signoff run signoff/aladfar_acq_eco1.toml
--record`, project build, layout X8) passed the function checks (lock,
design, bench, coverage, mutants, gate simulation, equivalence against the
patched synthesis and the patched RTL), the [frozen] check, placement,
grid, crossings, slack (60 of 60), electrical and corners, and failed:

- **lvs** and **drc**: 131 shorts and spacing faults on M2 to M6, between nets that the ECO rerouted and kept wires,
  clock leaves among them. The router's incremental run reported no
  violation, but its check of the whole block on the saved database found
  1,725 (402 shorts); the released top has none. The stage now checks the
  whole block after routing and routes the nets in violation again, in up
  to four rounds (layout X10, not yet judged by a whole run).
- **parasitics**: 262 loaded nets, clock leaves that took new flops among
  them, have no or partial parasitics; the same faulty routing.
- **power** and **ir** could not run: the new registers were named without
  the escaped brackets of the released ones, so the sign-off's parasitics
  did not meet its timer's names. The stage now escapes them (X9, equal to
  X8 in every other respect), and power passes on X10 (Q23, run of
  `--only` checks on X10).

On X10, lvs, parasitics, power, slack and frozen pass (Q23), and the whole
run S13 passed every check that it ended, drc's rule items among them,
before the machine was restarted during its timing audits (ir, routing,
macros, goals and the record had not ended; no verdict). The flat timing
(F8: setup +24.2 ps, hold +1.3 ps) and the scan shift, four-state run and
reports (R8) pass on X10, and a clean clone rebuilt X10 with the same
DEF, change log and netlist (L1). The partition is unchanged
and byte for byte release 1.0.1's (S8 gave it SIGNOFF PASS). Its whole run
in this build, S10, stopped with an error in its rtl check, whose synthesis
was killed when the machine ran out of memory; every other check that S10
finished passed, and the rtl check alone then passed (Q21). No `make
signoff` from a clean checkout of release 1.1 has been run, and no run with
the release bars, since a configuration's first whole run must record its
figures.

Closed in this work: the ECO's patch, stage and configuration, the two
faults with their tests, the design review of the change, and continuous
integration in lanes. Open, besides the failures above:

- two of the ECO's mutants survive (the bars are met; their proofs were
  killed for memory in S12), and so do the earlier ones;
- a port released from reset with its clock stopped may be found only from
  its overdue INIT, about 4,000 to 6,000 cycles after its grant block;
- silent_late no longer reaches the increment conversion at prior scale 7,
  since R of 16 is raised to 737;
- the bench's twelve runs take about 90 s in the sign-off on this machine,
  over the 40 s it asks for, as release 1.0.1's do;
- CI with the ECO's configuration passed from a clean clone in 57 minutes,
  over its 20-minute aim, because of the ECO's mutants (56.8 minutes, peak
  44 GB; section Building and testing).

What was not run and what is an estimate are listed in
`doc/release_notes.rst`. The verdict lines are in
`runs/signoff_excerpts.rst`, and every run in `runs/index.rst`.

**RTL freeze** was declared at commit `a0ff754`. The filter fix (commit
`94af7ca`, design review case C7) is the one change to the released RTL;
ECO 1 changes the top's RTL only by its patch.

## Targets and measured results

The table gives the signed-off release 1.0.1. Release 1.1's figures against
it, and the ECO's figures against its goals, are in `doc/release_notes.rst`
(section 3), since no whole run has yet judged release 1.1's layout X10.

Figures come from the runs named in the last column, all on the layouts of
P12 (partition) and T17 (top). S8 ran at `8fe4370`, and S9, R6, F6 and H3
at `0508138`, in the same clone (`runs/index.rst`). Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, hold at
every corner, on extracted wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (941.18 ps) | setup: partition +10.9 ps, top +36.5 ps, flat +24.2 ps | S8, S9, F6 |
| Hold | no violation, 8 ps uncertainty, SS and FF | partition +7.5 ps, top +9.6 ps, flat +8.5 ps; flat +1.3 ps at the seed outputs in scan shift | S8, S9, F6 |
| Insertion delay | at most 600 ps from the block pin, muxes included | clk_core 365.2 ps across both levels; port clocks 269.8 ps from the top pin | F6 |
| Skew | 80 ps per port domain | 44.8 ps at SS and 42.1 ps at FF in the partition; 45.2 ps flat from the top pins; select registers of the rate mux 0.7 ps | R6, F6 |
| Skew | 100 ps on clk_core across the hierarchy | 42.8 ps at SS, 37.9 ps at FF | F6 |
| Seed latency | at most 800 port cycles | 752 | S9 bench, `FIGURE seed_latency` |
| Acquisition period (shortest grant) | 800 port cycles | 800 sustained on all eight ports | S9 bench, `FIGURE acq_period` |
| Rate mux output | no pulse under 470 ps | shortest phase 471.0 ps at every mux, 112 seeds matched | `make rate-change` at `f72c106` |
| Filter covariance | every variance positive (design review R8) | smallest diagonal 43 before the floor over 2,001 bursts | `python3 -m model.sweep 667` |
| Multipliers per filter (`N_MUL`) | 6 to 8 | 7, slot 46 of 48 cycles (6 need 51) | `python3 -m model.schedule --check` |
| Partition cells | 48,000 at most | 38,206 synthesized, 46,190 placed (3,088 hold buffers) | S8, R6 |
| Top own cells | 32,000 at most | 19,428 synthesized, 33,324 placed with 5,829 port buffers; 402,844 placed over both levels | S9, R6 |
| SLVT share | at most 25% of cells | partition 16.2%, top 0%, whole design 14.8% | R6 |
| Partition outline | goal 10,420 um2 | 77.0 x 132.8 um (10,229 um2), 58.3% at the floorplan | S8, R6 |
| Die outline | goal 149,800 um2, 4:1 | 766.9 x 192.2 um (147,420 um2, 3.99:1) | S9 |
| Channels | at most 12 um | widest 11.97 um | R6 |
| Routing layers | partition M1-M5, top M1-M7, a third of M7 kept | as specified; 33.35% of the M7 tracks in stripes, no top wire on them | R6 |
| North-edge pin order | per port in port order | 4,680 north pins in 56 runs, no fault; committed in `doc/reports/north_pins.csv` | R6, `make north-pins` |
| Scan chains | every chain shifts through | partition 1,980, 1,980, 1,979 and 418 flops; top 1,474, 1,474, 1,474 and 1,473; every functional input toggling | `make scan-sim` in the release clone |
| Unknowns after reset | no control output unknown | none, from three random starts | `make xsim` in the release clone |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.33%; top 1.34% on the worse rail | S8, S9 |
| Power | (no limit) | partition 18.4 mW on the sustained workload; whole block 186.4 mW, 12 mW of it the SRAMs' fixed estimate | S8, S9 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 85%; top 90% and 85% | S8, S9 |
| Coverage | 90% of lines and branches | partition 98.5% and 95.6%; top 98.4% and 96.0% | S8, S9 |
| Hand-off views | LEF, GDS, Liberty at three corners, netlist, SPEF, SDC | built with a manifest; LEF against GDS, Liberty (largest difference 6.1 ps in the partition, 13.5 ps at the top) and SDC read-back pass at both levels | H3 |

## Building and testing

The project needs:

- the installed `signoff` command, which is the project's sign-off and the
  only judge of SIGNOFF PASS;
- the synthesis, place-and-route, simulation and equivalence tools, whose
  versions and roles are given in `tools/README.rst`;
- Verilator, Python 3, OpenROAD, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

The test command is `make ci`, which `.ci/run` calls. It first applies
the ECO's patch to a copy (`make eco1-source`) and then runs five lanes side
by side (recipes in `ci.mk`). The parts of a lane run one after another, a
lane stops at its first failing part, and every tool keeps the thread count
that `tools/` pins. The lanes are listed in the following table, with the
minutes of a clean-clone run of `.ci/run` at commit `b1c5b10` with an empty
HOME on an otherwise idle machine, which passed in 57 minutes.

| Lane | Parts | Minutes |
|---|---|---:|
| function | `signoff run signoff/aladfar_acq_eco1.toml --only lock,design,bench,coverage`, then the four-state run of the ECO's RTL from an all-unknown start and its refusal (`eco1-xsim`) | 2.7 |
| mutants | `signoff run signoff/aladfar_acq_eco1.toml --only mutants` (peak 44 GB) | 56.8 |
| simulation | unit testbenches of the filter, the partition and the top; the rate-change run with its pulse check and refusal | 12.3 |
| model | the filter model's schedule check and its refusal, and the covariance sweep of 1,200 bursts | 15.6 |
| layout | the partition through global placement with its checks, abstract and equivalence of the placed netlist (`flow-port`); scan shift through the placed partition; the top's synthesis and floorplan with the north pin table; `signoff run --early` on the placed partition's DEF and on the top's synthesized netlist | 11.1 |

Without the mutants lane every lane ends within 16 minutes; a clean clone
of commit `980153b`, running the release configuration in these lanes,
passed in 18.4 minutes against 80 minutes for the former serial `make ci`.
The mutants hold CI at 57 minutes, against its 20-minute aim: CI runs the
function checks of the configuration that ships, the ECO's, whose RTL and
testbench are a patch that can change from landing to landing, so its
mutants must run, and their fifty drawn mutants each repeat the twelve
bench runs, which take about 90 s together. The release configuration's
mutants do not run in CI: its RTL and testbench are locked, so they can give
no other result than at the release, and they run in `make signoff-release`.
A CI that runs the release configuration (`make ci
CI_CONFIG=signoff/aladfar_acq.toml`) fails unless its lock check passed.
One clean-clone run with the ECO's configuration has been timed, not
three.

`make nightly` runs what CI leaves out: the top through placement and first
global route (`flow-top`), the north pin table on the top's placed database
(`north-pins`), the scan shift through the placed top (`scan-sim`), the
early sign-off of the placed top (`early-top`), and every testbench run in
the four-state simulator (`bench-4state`). The scan shift through the
routed top and the top's whole run are also part of `make signoff`.

`make port` and `make top` take both levels to routed databases, GDS and
hand-off views, and `make eco1` brings ECO 1 into the routed top (patched
copy, synthesis, patch of the changed cones, the ECO's stage, GDS and views;
about 15 minutes). `make signoff` builds both levels and the ECO, then runs
the whole sign-off of the partition and of the ECO's top, one after the
other, and the project's own checks on the ECO's layout (`make eco1-own`):
the scan shift simulation, the four-state run of the ECO's RTL, the routed
clock and layout reports with the placed cells by class, and flat timing of
the top with all eight partitions. `make signoff-release` runs release
1.0.1's top and its own checks. `make release` is `make signoff` with the
sign-off's release bars, followed by the hand-off views and their checks,
which are the ECO's top's. Each own check runs through
`scripts/own_check.sh`, which lets a failing check pass only while it
stands in `signoff/pending`, and each has a refusal target that feeds it a
bad input. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the
sign-off compares every later run with; a configuration's first whole run
must record.

`make handoff` collects the hand-off views of both levels into
`build/handoff` with a manifest, and `make handoff-checks` checks them
(LEF against GDS, Liberty arcs against the layout, SDC read-back).
`make synth-units-acq_port` counts the partition's cells by unit, and
`make readme-picture` draws the picture above. `make help` lists the other
targets. Build results go to `build/`, which is not part of the repository.

## Documents

- `doc/specification.rst`: the design specification, with the floorplan,
  clocking and the derivation of the main sizes and margins.
- `doc/interface.rst`: pins, messages, formats and reset behaviour.
- `doc/filter.rst`: the filter's arithmetic, formats and schedule.
- `doc/verification.rst`: the testbench, what each run covers, and the
  scan, reset and rate-change runs.
- `doc/design_review.rst`: review cases, their fixes and the runs that cover them.
- `doc/integration.rst`: notes and hand-off views for chip integration.
- `doc/release_notes.rst`: what release 1.1 changes and contains, what is open, and the notes of
  releases 1.0.1 and 1.0.
- `eco/`: ECO 1 as a patch of the released sources, with its make steps;
  `doc/reports/eco1_changes.rst` lists every cell that the ECO removed, with the reason.
- `doc/reports/`: the routed clock report, flat timing, hand-off checks, cells by unit and the
  north-edge pin order.
- `constraints/README.rst`: clocks, modes and port budgets of both levels.
- `tools/README.rst`: the implementation tools, their versions and which step each runs.
- `runs/index.rst`: the layout and sign-off runs and their records;
  `runs/signoff_excerpts.rst`: excerpts of the sign-off reports.
