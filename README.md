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
`make port` and `make top`, and a whole sign-off run was made at each level
in all three modes (`high_rate`, `low_rate`, `scan_shift`):

| Level | Run | Verdict | Open items |
|---|---|---|---|
| `acq_port` | S1, commit `3ae041d` | **SIGNOFF PASS**, 26 checks passed | none |
| `aladfar_acq` | S2, commit `5dc9ccb` | SIGNOFF FAIL, 27 checks passed | static IR drop 2.91% against 2.0%; mutants 25 of 30 against 26 (tool: the proof step ran out of memory) |

The top's drop comes mostly from the M6 and M7 straps around the node at
which the sign-off draws each partition's current. Every open item,
including the project's own checks that miss (port-clock skew, and
shift-mode hold of the seed outputs in flat timing), stands in
`signoff/pending` with figure and cause. The sign-off excerpts are in
`runs/signoff_excerpts.rst`.

**RTL freeze** is declared at commit `a0ff754`, the last commit that changed
`rtl/`. The runs of both levels to GDS and sign-off called for no further
RTL change. From here on an RTL change needs a reason from a report, a
review or a failing test, and is named in its commit message.

## Targets and measured results

The figures come from the whole sign-off runs and the project's own
reports on the routed layouts of runs P7 (partition) and T10 (top) in
`runs/index.rst` (sign-off runs S1 and S2, own checks R1 and F1), at commit
`8e0b6c8`, unless the row names another source.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup
uncertainty, hold at every corner, on extracted wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (941.18 ps) | setup slack: partition +6.2 ps, top +18.1 ps, flat (both levels) +14.1 ps | sign-off slack; `make flat` |
| Hold | no violation, 8 ps uncertainty, SS and FF | partition +11.5 ps, top +8.4 ps, flat +8.4 ps in the functional modes; flat scan shift misses by 15.9 ps on seed outputs (listed) | sign-off slack; `make flat` |
| Insertion delay | at most 600 ps from the block pin, muxes included | port clocks 313 ps from the top pin; clk_core 414 ps, across both levels | `make flat` |
| Skew | 80 ps per port domain | 109.9 ps at SS, 74.9 ps at FF (missed, listed); 33.9 ps without the north and seed registers, which are clocked early on purpose | `make reports` |
| Skew | 100 ps on clk_core across the hierarchy | 38.3 ps at SS, 59.8 ps at FF over 9,321 pins | `make flat` |
| Seed latency | at most 800 port cycles | 752 | testbench `FIGURE seed_latency` |
| Acquisition period (shortest grant) | 800 port cycles | 800 sustained on all eight ports | testbench `FIGURE acq_period` |
| Rate mux output | no pulse under 470 ps | shortest phase 471 ps on every port | `make rate-change` |
| Multipliers per filter (`N_MUL`) | 6 to 8 | 7, slot 46 of 48 cycles (6 need 51) | `python3 -m model.schedule --check` |
| Partition cells | about 24,000 (limit 48,000) | 39,028 synthesized, 48,273 placed | partition sign-off |
| Top own cells | about 16,000 (limit 32,000) | 19,415 synthesized, 44,340 placed with 5,880 port buffers; 430,524 placed over both levels | top sign-off |
| SLVT share | at most 25% of cells | partition 17.8%, top 0%, whole design 16.4% | `make reports` |
| Partition utilization | 58% at the start | 58.4% at the floorplan, 68.9% routed (77.0 x 133.9 um) | `make reports`, partition sign-off |
| Outline | 4:1 | 766.9 x 193.3 um (3.97:1), 0.148 mm2 | top floorplan |
| Channels | at most 12 um | 6.4 um between partitions, 12.0 um in the SRAM channels | `make reports` |
| Routing layers | partition M1-M5, top M1-M7, a third of M7 kept | as specified; 33.3% of the M7 width in stripes, no top wire on them | `make reports` |
| North-edge pin order | per port in port order: symbol bus, valid, burst marker, both clocks | 4,680 north pins in 56 runs, no fault; the table is in `doc/reports/layout.rpt` | `make reports` |
| Scan chains | every chain shifts through | partition: 4 chains (1,962, 1,962 and 1,961 flops on the port clock, 418 on clk_core); top: 4 own chains of 1,473 to 1,474 flops and the 32 partition chains through its pins | `make scan-sim` |
| Unknowns after reset | no control output unknown | none, from three random starts | `make xsim` |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.32%, top 2.91% on VDD and VSS (missed, listed) | sign-off ir |
| Power | (no limit) | partition 18.0 mW on the sustained workload, top 184.6 mW with the partitions | sign-off power |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 85%; top 83.3% (25 of 30, listed) and 85% | sign-off mutants |
| Coverage | 90% of lines and branches | partition 98.7% and 95.9%; top 98.5% and 96.1% | sign-off coverage |

The filter's covariance sweep (`python3 -m model.sweep 400`) still finds two
repeat bursts in 1,200 whose diagonal falls below zero before the variance
floor holds it. This and every other open item stand in `signoff/pending`
with figure and cause.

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
- a scan shift simulation through every chain of the placed netlists
  (`make scan-sim`);
- `signoff run --early` on both levels (`make early`).

A clean-clone run of `.ci/run` at commit `1a2f72a` passed in 24 minutes.

`make port` and `make top` take both levels to routed databases, GDS and
hand-off views (about 3 minutes each). `make signoff` then runs the whole
sign-off of the partition and of the top, one after the other, and the
project's own checks: the scan shift simulation, the four-state run, the
routed clock and layout reports (`make reports`, committed in `doc/reports`)
and flat timing of the top with all eight partitions (`make flat`). Each own
check runs through `scripts/own_check.sh`, which lets a failing check pass
only while it stands in `signoff/pending`, and each has a refusal target
that feeds it a bad input.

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
