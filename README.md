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

The picture shows the placed cells of the routed top (run T17) with the
cells of the routed partition (run P12) drawn into each of its eight
instances: partition logic in green, the top's spine logic in blue, port
buffers in red (the band above the partitions and the partitions' own at
their edges), clock buffers in white, hold buffers in violet, and the four
SRAMs in olive at the ends. Fill and taps are left out.

## Status

Release 1.0.1 is commit `0508138` (tag `release-1.0.1`), and **it is signed
off at both levels** (S8, S9). It fixes the two
items that release 1.0 (commit `3cd0aed`) left open: the top's scan-shift
output budgets, which the sign-off's sdc check failed in S7, and the top's
Liberty views, which missed the hand-off check in H1. Its sign-off ran from
a clean clone with the sign-off's release bars (`make release`): the
partition's whole run S8 at commit `8fe4370`, whose inputs are those of
the release commit, then the top's whole run S9 and the own checks at the
release commit in the same clone.

| Level | Run | Verdict |
|---|---|---|
| `acq_port` | S8, `signoff run signoff/acq_port.toml --release` | **SIGNOFF PASS**, 27 checks passed |
| `aladfar_acq` | S9, `signoff run signoff/aladfar_acq.toml --release` | **SIGNOFF PASS**, 29 checks passed |

The lock check found no locked files beside the clone and stands as not
applicable in both runs. A run of the lock check alone in the same clone
at the release commit passed at both levels (Q14).

Every own check passed in the release clone: the scan shift simulation
of every chain, the four-state run, the routed clock and layout reports
with the placed cells by class (R6), the flat timing across both levels
(F6), and the hand-off views with their manifest and checks (H3). The
LEF, GDS, Liberty and SDC checks pass at both levels.

Closed: both levels' sign-off with the release bars, every own check, the
hand-off views and their checks, and the two items that release 1.0 left
open. Open, without failing a check (details in `doc/release_notes.rst`):

- six top mutants survive, since their equivalence proof was stopped for
  memory (S9); the bars of 85% and 70% are met;
- the partition's views and SPEF come from the flow's own extraction (8.8%
  more wire capacitance than the sign-off's), and pass the hand-off check;
- a port clock that stops for good before the port takes its first message
  stops every port, a case the interface description excludes;
- the filter can give a negative variance with `cfg_r` at 64 or below;
- continuous integration takes 53 to 65 minutes against its 20-minute aim.

`signoff/pending` is empty. What was not run and what is an estimate are
listed in `doc/release_notes.rst`. The verdict lines are in
`runs/signoff_excerpts.rst`, and every run in `runs/index.rst`.

**RTL freeze** was declared at commit `a0ff754`. The filter fix (commit
`94af7ca`, design review case C7) is the one RTL change since, made for the
failing variance sweep.

## Targets and measured results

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

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff run signoff/aladfar_acq.toml --only lock,design,bench,coverage,mutants`;
- the filter model's schedule check and covariance sweep (`make model`);
- the unit testbenches of the filter, the partition and the top (`make unit`);
- every testbench run in the four-state simulator (`make bench-4state`);
- the rate-change run with a pulse check bound into every rate mux, which
  must see no phase under 470 ps, and its refusal (`make rate-change`);
- a four-state run from an all-unknown start through both resets, in which
  no control output may stay unknown (`make xsim`);
- the partition through placement, with its checks, abstract, timing views
  and equivalence of the placed netlist (`make flow-port`);
- the top through placement and first global route (`make flow-top`);
- the committed north-edge pin table against the top's database (`make north-pins`);
- a scan shift simulation through every chain of the placed netlists
  (`make scan-sim`);
- `signoff run --early` on both levels (`make early`).

Clean-clone runs of `.ci/run` with an empty HOME passed at commit `0508138` (65 minutes) and at commit `4673277` (53 minutes).

`make port` and `make top` take both levels to routed databases, GDS and
hand-off views (about 5 minutes together). `make signoff` builds both levels
and then runs the whole sign-off of the partition and of the top, one after
the other, and the project's own checks: the scan shift simulation, the
four-state run, the routed clock and layout reports with the placed cells by
class (`make reports`, committed in `doc/reports`) and flat timing of the
top with all eight partitions (`make flat`). `make release` is `make
signoff` with the sign-off's release bars, followed by the hand-off views and
their checks. The whole runs took 2.5 hours for the partition (S8) and 3.4 hours for the top (S9). Each own
check runs through `scripts/own_check.sh`, which lets a failing check pass
only while it stands in `signoff/pending`, and each has a refusal target
that feeds it a bad input. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, which the sign-off compares every later run with.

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
- `doc/release_notes.rst`: what release 1.0.1 contains, what is open, and what release 1.0 left open.
- `doc/reports/`: the routed clock report, flat timing, hand-off checks, cells by unit and the
  north-edge pin order.
- `constraints/README.rst`: clocks, modes and port budgets of both levels.
- `tools/README.rst`: the implementation tools, their versions and which step each runs.
- `runs/index.rst`: the layout and sign-off runs and their records;
  `runs/signoff_excerpts.rst`: excerpts of the sign-off reports.
