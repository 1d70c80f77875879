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

![Top-level layout after routing](doc/images/aladfar_acq_layout.png)

## Status

The design is **not signed off**. Both levels are taken from RTL to GDS by
`make port` and `make top`. The last whole sign-off runs, made before the
changes below, are:

| Level | Run | Verdict | Open items then |
|---|---|---|---|
| `acq_port` | S1, commit `3ae041d` | **SIGNOFF PASS**, 26 checks passed | none |
| `aladfar_acq` | S2, commit `5dc9ccb` | SIGNOFF FAIL, 27 checks passed | static IR drop 2.91%; mutants 25 of 30 |

Since then, and judged by sign-off runs with `--only` (runs Q1 to Q6 in
`runs/index.rst`):

- The filter's covariance fault is fixed in the specification, the model
  and the RTL (design review case C7), and the variance sweep passes at
  1,200 and 2,001 bursts. This is an RTL change after the freeze at
  `a0ff754`, made for the failing sweep.
- The top's grid is laid out by region, and the sign-off's `ir` check reads
  1.42% on VDD and 1.30% on VSS against 2.0% (Q1).
- The testbench catches the two top survivors, and the sign-off's
  `mutants` check at the top passes with 27 of 30 and 17 of 20 (Q3).
- The top places 33,589 cells instead of 44,352: the shift mode no longer
  times the functional pins from the clock edge, the SRAM clocks hang
  higher in the tree, and repairs keep to the judged limits.
- After the filter fix the partition is synthesized at high effort, and
  its route step ends with a scripted threshold swap of the last setup
  misses; the sign-off's slack check passes again (Q5).
- Open: the port-clock skew is 109.9 ps against 80 ps (a fix built on the
  RTL before the filter fix, 54.8 ps at SS, waits on branch `portclk` for a
  rebuild on the current RTL), and the flat
  shift-mode hold of the seed outputs (15.9 ps in F1). Each stands in
  `signoff/pending` with figure and cause. No whole sign-off run has been
  made on the current commit, so the current layouts are judged only by
  the checks named above.

The sign-off excerpts are in `runs/signoff_excerpts.rst`.

**RTL freeze** was declared at commit `a0ff754`. The filter fix (commit
`94af7ca`) is the one RTL change since, made for the failing variance
sweep and reviewed as design review case C7.

## Targets and measured results

Figures marked S1, S2 or F1 come from the whole sign-off runs and flat
timing on the layouts of P7 and T10 (commit `8e0b6c8`); figures marked
Q1 to Q6, P10, P11, T14 or T15 come from the runs of that name in `runs/index.rst`,
on the commit given there, the newest being `4e11b12`. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, hold
at every corner, on extracted wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (941.18 ps) | setup: partition meets the sign-off's slack check (Q5; flow +6.0 ps, P11), top +34.2 ps on T15 (Q6); before the filter fix partition +6.2, top +18.1, flat +14.1 | Q5, Q6; S1, S2, F1 |
| Hold | no violation, 8 ps uncertainty, SS and FF | partition +7.1 ps (Q4), top +9.5 ps (Q6); flat +8.4 ps in the functional modes before the fix (shift-mode flat hold listed) | Q4, Q6; F1 |
| Insertion delay | at most 600 ps from the block pin, muxes included | port clocks 313 ps from the top pin; clk_core 414 ps, across both levels | F1 |
| Skew | 80 ps per port domain | 109.9 ps at SS, 74.9 ps at FF (missed, listed); 33.9 ps without the north and seed registers, which are clocked early on purpose | R1 |
| Skew | 100 ps on clk_core across the hierarchy | 38.3 ps at SS, 59.8 ps at FF over 9,321 pins | F1 |
| Seed latency | at most 800 port cycles | 752 | testbench `FIGURE seed_latency` |
| Acquisition period (shortest grant) | 800 port cycles | 800 sustained on all eight ports | testbench `FIGURE acq_period` |
| Rate mux output | no pulse under 470 ps | shortest phase 471 ps on every port | `make rate-change` |
| Filter covariance | every variance positive (design review R8) | smallest diagonal 43 before the floor over 2,001 bursts | `python3 -m model.sweep 667` |
| Multipliers per filter (`N_MUL`) | 6 to 8 | 7, slot 46 of 48 cycles (6 need 51) | `python3 -m model.schedule --check` |
| Partition cells | about 24,000 planned (limit 48,000) | 38,206 synthesized, 48,142 placed; the plan is corrected in the specification | P10 |
| Top own cells | about 16,000 (limit 32,000) | 19,415 synthesized, 33,589 placed with 5,832 port buffers; 418,725 placed over both levels | T14 |
| SLVT share | at most 25% of cells | partition 15.0%, top 0%, whole design 13.8% | P10, T14 |
| Partition outline | goal 10,420 um2 | 77.0 x 132.8 um (10,229 um2), 57.8% at the floorplan | P10 |
| Die outline | goal 149,800 um2, 4:1 | 766.9 x 192.2 um (147,420 um2, 3.99:1) | T14 |
| Channels | at most 12 um | 6.4 um between partitions, 12.0 um in the SRAM channels | R1 |
| Routing layers | partition M1-M5, top M1-M7, a third of M7 kept | as specified; 33.3% of the M7 width in stripes, no top wire on them | R1 |
| North-edge pin order | per port in port order: symbol bus, valid, burst marker, both clocks | 4,680 north pins in 56 runs, no fault; committed in `doc/reports/north_pins.csv` | R1, `make north-pins` |
| Scan chains | every chain shifts through | partition: 4 chains (1,980, 1,980 and 1,979 flops on the port clock, 418 on clk_core); top: 4 own chains and the 32 partition chains, with every functional input toggling | `make scan-sim` in the clean-clone CI at 4e11b12 |
| Unknowns after reset | no control output unknown | none, from three random starts | `make xsim` |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.32% (S1); top 1.42% VDD, 1.30% VSS | S1, Q1 |
| Power | (no limit) | partition 18.0 mW on the sustained workload, top 184.7 mW with the partitions | S1, Q1 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 85% (S1); top 90% and 85% | S1, Q3 |
| Coverage | 90% of lines and branches | partition 98.7% and 95.9%; top 98.5% and 96.1% | S1, S2 |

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
  must see no phase under 470 ps (`make rate-change`);
- a four-state run from an all-unknown start through both resets, in which
  no control output may stay unknown (`make xsim`);
- the partition through placement, with its checks, abstract, timing views
  and equivalence of the placed netlist (`make flow-port`);
- the top through placement and first global route (`make flow-top`);
- the committed north-edge pin table against the top's database (`make north-pins`);
- a scan shift simulation through every chain of the placed netlists
  (`make scan-sim`);
- `signoff run --early` on both levels (`make early`).

A clean-clone run of `.ci/run` at commit `4e11b12` passed in 24 minutes.

`make port` and `make top` take both levels to routed databases, GDS and
hand-off views (about 3 minutes each). `make signoff` then runs the whole
sign-off of the partition and of the top, one after the other, and the
project's own checks: the scan shift simulation, the four-state run, the
routed clock and layout reports (`make reports`, committed in `doc/reports`)
and flat timing of the top with all eight partitions (`make flat`). Each own
check runs through `scripts/own_check.sh`, which lets a failing check pass
only while it stands in `signoff/pending`, and each has a refusal target
that feeds it a bad input.

`make handoff` collects the hand-off views of both levels into
`build/handoff` with a manifest, and `make handoff-checks` checks them
(LEF against GDS, Liberty arcs against the layout, SDC read-back).
`make help` lists the other targets. Build results go to `build/`, which is
not part of the repository.

## Documents

- `doc/specification.rst`: the design specification, with the floorplan,
  clocking and the derivation of the main sizes and margins.
- `doc/interface.rst`: pins, messages, formats and reset behaviour.
- `doc/filter.rst`: the filter's arithmetic, formats and schedule.
- `doc/verification.rst`: the testbench and what each run covers.
- `doc/design_review.rst`: review cases and their fixes.
- `doc/integration.rst`: notes and hand-off views for chip integration.
- `doc/reports/`: the routed clock report and the layout figures, with the
  north-edge pin order.
- `constraints/README.rst`: clocks, modes and port budgets of both levels.
- `runs/index.rst`: the layout runs and their records;
  `runs/signoff_excerpts.rst`: excerpts of the sign-off reports.
