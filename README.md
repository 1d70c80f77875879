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

The picture shows the placed cells of the routed top after ECO 2 (layout
X12; the ECOs' cells are drawn as spine logic) with the
cells of the routed partition (run P12) drawn into each of its eight
instances: partition logic in green, the top's spine logic in blue, port
buffers in red (the band above the partitions and the partitions' own at
their edges), clock buffers in white, hold buffers in violet, and the four
SRAMs in olive at the ends. Fill and taps are left out.

## Status

**Release 1.2 (ECO 2) is signed off** at commit `56c3054` (tag
`release-1.2`). One `make release` from a clean clone of `aabd7ea`, with
the lock beside it, gave SIGNOFF PASS with the release bars for the
partition (S19) and for the top after ECO 2 (S20), with the lock, [frozen],
the ECO's goals and the record among the top's 31 checks; every own
check passed (R11), and so did the hand-off checks (H7).
While the partition's run went on, the first record of the top after ECO 2
was written in the project's build (Q29 to Q32), and the clone was moved on
to `56c3054`, which adds that record and nothing else that a run reads,
before the top's run compared it. The release took 3 h 14 min: 17 minutes
of layouts, 64 for the partition's run, 1 h 46 min for the top's and
7 for the own and hand-off checks.

Release 1.2 is release 1.1 with ECO 2, a functional change of the top
brought into release 1.1's routed top by the same scripted stage as ECO 1
(`eco/`, `flow/aladfar_acq/eco.tcl`, run record `runs/X12_eco2.rst`). The
partition is unchanged. It fixes one fault: a descriptor that found the
queue of a port in reset, or of a port taken as stopped, full was reported
DROP_RESET at once, ahead of the older DROP_RESET reports of that port. It
is now reported DROP_FULL, which may overtake, and the port's DROP_RESET
reports come in descriptor order (interface specification, sections 2 and
6.2). In gates the change is one bit of the report code: the ECO adds one
OR gate, removes eight cells of ECO 1, reroutes 32 nets against the goal
of 42, and moves or resizes none of the kept cells.

A new last episode of the testbench run `port_stop` fails on release 1.1
at both the port in reset and the stopped port, and passes on release 1.2
(verification document, section 8); `make eco2-faults`, part of the own
checks, shows it. Release 1.1 (ECO 1, commit `26051c0`, tag
`release-1.1`) fixed the two faults that release 1.0.1 listed, a stopped
port clock that held the block and negative variances at a small R
(release notes, section 6), and release 1.0.1 (commit `0508138`, tag
`release-1.0.1`) is ECO 1's start.

Open, with every bar met:

- seven mutants survive the testbench of the top after ECO 2, the same
  seven as in release 1.1 (90% of 30 and 80% of 20 in control logic), one
  of them in ECO 1's logic: the reset term of the overdue sample, which no
  run can see at the pins, since a port in reset has its overdue count
  cleared in every cycle; their proofs were stopped for memory;
- a port released from reset with its clock stopped may be found only from
  its overdue INIT, about 4,000 to 6,000 cycles after its grant block;
- silent_late no longer reaches the increment conversion at prior scale 7,
  since R of 16 is raised to 737;
- the new episode of `port_stop` is tuned to the present credit wait, reset
  synchronizer and dispatch time with one to two cycles of margin, and its
  last descriptors accept either code (verification document, section 8.2);
- CI passed from clean clones in 25, 30 and 35 minutes with ECO 1's
  configuration and in 44, 33 and 34 minutes with ECO 2's (CI5 to CI7) on
  this machine (57 on the earlier one), over its 20-minute aim, because of
  the mutants lane, whose survivor proof reaches 44 GB before it is stopped
  (section Building and testing).

What was not run and what is an estimate are listed in
`doc/release_notes.rst`. The verdict lines are in
`runs/signoff_excerpts.rst`, and every run in `runs/index.rst`.

**RTL freeze** was declared at commit `a0ff754`. The filter fix (commit
`94af7ca`, design review case C7) is the one change to the released RTL;
ECO 1 and ECO 2 change the top's RTL only by their patches.

## Targets and measured results

Release 1.2 is measured at commit `aabd7ea` in the clean clone of its
`make release` (S19 and S20, the own checks R11 with flat timing, and the
hand-off checks H7; the clone was moved on to `56c3054`, which adds the
record of the top after ECO 2, before S20 compared it), on the partition's
layout P12 and ECO 2's layout X12. The release notes (section 3) give the
before-and-after table against release 1.1, and their section 6.3 release
1.1's against release 1.0.1, whose own table follows this one.

| Target | Specification or goal | Release 1.2 measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (941.18 ps) | setup: top +26.6 ps, flat +24.2 ps; partition +10.9 ps | S20, R11, S19 |
| Hold | no violation, 8 ps uncertainty | top +9.8 ps, flat +8.5 ps and +1.3 ps in scan shift; partition +7.5 ps | S20, R11, S19 |
| Top own cells | 32,000 at most | 20,765 synthesized, 34,243 placed | S20 |
| Static IR drop | 2.0% at the top | 1.34% on the worse rail | S20 |
| Power | (no limit) | 186.8 mW on the sustained workload | S20 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80% | S20 |
| Coverage | 90% of lines and branches | 98.6% and 96.6% | S20 |
| ECO goals | cells added 2, removed 12, moved 0, resized 0, nets rerouted 42 at most | 1, 8, 0, 0, 32 | S20 |
| Bench time | the twelve runs under 40 s | 33.4 s | S20 |
| Fault run | fails on release 1.1, passes on release 1.2 | `port_stop` fails on ECO 1's RTL at both ports and passes on ECO 2's | R11 (`make eco2-faults`) |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC | LEF against GDS, Liberty (largest difference 13.5 ps at the top) and SDC read-back pass | H7 |

The release 1.0.1 table follows.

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
the ECOs' patches to a copy (`make eco2-source`) and then runs five lanes side
by side (recipes in `ci.mk`). The parts of a lane run one after another, a
lane stops at its first failing part, and every tool keeps the thread count
that `tools/` pins. The lanes are listed in the following table, with the
minutes of clean-clone runs of `.ci/run` with an empty HOME on an otherwise
idle machine: at commit `b1c5b10` on the earlier machine, which passed in
57 minutes, CI2 and CI3 at commit `1ff7529` on the present one (15
cores, 47 GB), which passed in 25 and 30 minutes, and CI4 at commit
`6064248` (release 1.1 and its records), which passed in 35 minutes, all
with ECO 1's configuration, and CI5 at commit `44a3cc0` (release 1.2)
and CI6 and CI7 at commits `e775160` and `47b62cd` (changes of documents
only), with ECO 2's, which passed in 44, 33 and 34 minutes.

| Lane | Parts | `b1c5b10` | CI2 | CI3 | CI4 | CI5 | CI6 | CI7 |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| function | `signoff run signoff/aladfar_acq_eco2.toml --only lock,design,bench,coverage`, then the four-state run of the ECOs' RTL from an all-unknown start and its refusal (`eco2-xsim`) | 2.7 | 1.3 | 1.1 | 1.3 | 1.6 | 1.5 | 1.7 |
| mutants | `signoff run signoff/aladfar_acq_eco2.toml --only mutants` (peak 44 GB) | 56.8 | 25.0 | 29.5 | 34.9 | 44.5 | 32.6 | 34.3 |
| simulation | unit testbenches of the filter, the partition and the top; the rate-change run with its pulse check and refusal | 12.3 | 5.0 | 4.6 | 5.9 | 5.8 | 6.0 | 6.4 |
| model | the filter model's schedule check and its refusal, and the covariance sweep of 1,200 bursts | 15.6 | 6.4 | 5.8 | 8.1 | 7.1 | 7.5 | 7.6 |
| layout | the partition through global placement with its checks, abstract and equivalence of the placed netlist (`flow-port`); scan shift through the placed partition; the top's synthesis and floorplan with the north pin table; `signoff run --early` on the placed partition's DEF and on the top's synthesized netlist | 11.1 | 5.2 | 4.6 | 6.0 | 6.1 | 6.0 | 6.3 |

Without the mutants lane every lane ends within 16 minutes on the earlier
machine and within 9 on the present one; a clean clone
of commit `980153b`, running the release configuration in these lanes,
passed in 18.4 minutes against 80 minutes for the former serial `make ci`.
The mutants hold CI at 25 to 44 minutes on the present machine (57 on the
earlier one), against its 20-minute aim: CI runs the
function checks of the configuration that ships, the ECO's, whose RTL and
testbench are a patch that can change from landing to landing, so its
mutants must run, and their fifty drawn mutants each repeat the twelve
bench runs, which took about 90 s together on the earlier machine, 41.2 s
in S15, 32.6 s in S18 and 33.4 s in S20. The release configuration's
mutants do not run in CI: its RTL and testbench are locked, so they can give
no other result than at the release, and they run in `make signoff-release`.
A CI that runs the release configuration (`make ci
CI_CONFIG=signoff/aladfar_acq.toml`) fails unless its lock check passed.
Seven clean-clone runs with an ECO's configuration have been timed, the
first on another machine. The mutants lane took 25.0 to 44.5 minutes on
the present machine with benches of 32.6 to 41.2 s, and CI5 differs from
CI6 and CI7 by 10 to 12 minutes on the same testbench and RTL; the cause
of the spread was not looked into.

`make nightly` runs what CI leaves out: the top through placement and first
global route (`flow-top`), the north pin table on the top's placed database
(`north-pins`), the scan shift through the placed top (`scan-sim`), the
early sign-off of the placed top (`early-top`), and every testbench run in
the four-state simulator (`bench-4state`). The scan shift through the
routed top and the top's whole run are also part of `make signoff`.

`make port` and `make top` take both levels to routed databases, GDS and
hand-off views, `make eco1` brings ECO 1 into the routed top and `make
eco2` brings ECO 2 into ECO 1's (patched copy, synthesis, patch of the
changed cones, the ECO's stage, GDS and views; about 15 and 6 minutes).
`make signoff` builds both levels and both ECOs, then runs the whole
sign-off of the partition and of the top after ECO 2, one after the other,
and the project's own checks on ECO 2's layout (`make eco2-own`): the scan
shift simulation, the four-state run of the ECOs' RTL, ECO 1's two fault
runs on release 1.0.1's RTL and on ECO 1's (`make eco1-faults`), ECO 2's
fault run on ECO 1's RTL and on ECO 2's (`make eco2-faults`), the routed
clock and layout reports with the placed cells by class, and flat timing of
the top with all eight partitions. `make signoff-release` runs release
1.0.1's top and its own checks, and `make signoff-eco1` the top after
ECO 1. `make release` is `make signoff` with the sign-off's release bars,
followed by the hand-off views and their checks, which are the top's after
ECO 2. Each own check runs through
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
- `doc/release_notes.rst`: what release 1.2 changes and contains, what is open, and the notes of
  releases 1.1, 1.0.1 and 1.0.
- `eco/`: ECO 1 as a patch of the released sources and ECO 2 as a patch on top of it, with
  their make steps; `doc/reports/eco1_changes.rst` and `doc/reports/eco2_changes.rst` list
  every cell that each ECO removed, with the reason.
- `doc/reports/`: the routed clock report, flat timing, hand-off checks, cells by unit and the
  north-edge pin order.
- `constraints/README.rst`: clocks, modes and port budgets of both levels.
- `tools/README.rst`: the implementation tools, their versions and which step each runs.
- `runs/index.rst`: the layout and sign-off runs and their records;
  `runs/signoff_excerpts.rst`: excerpts of the sign-off reports.
