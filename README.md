# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. Release 1.3 is a new layout of the release 1.2 function in the same
outline with the same pins: the banks stand beside their lanes, every SRAM
clock has a clock gate of its own, and hold is repaired to a margin on the
routed block. The whole sign-off run 036 on commit `51990d8` passes every
check and goal but the two step budgets at 32 devices and 32 outputs, which
stand open in `signoff/pending`; its faults check could not copy the
project on a full disk, and passed alone and in the release run 037 (FAIL
on the two step budgets alone, faults 10 of 10) on the same build. The
block is **not signed off**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The figures are those of release 1.3 in the whole sign-off run 036 (`make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `51990d8`,
record in `runs/036_release13_signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0; goal +30 ps at SS | +33.4 ps (func, SS) | sign-off 036 |
| Hold, every mode and corner | slack >= 0; goal +10 ps at FF | +11.0 ps (func and shift, FF) | sign-off 036 |
| Hold buffers after the last repair | goal fewer than 1,380 | 1,264 | routed DEF of run 036 |
| Quiet step, worst case | at most 240 cycles | **262, open** (conducting); 231 on sep8, 225 on sep7_devices | bench `+test=patterns` |
| Event step, worst case | at most 960 cycles | **1,032, open** (conducting); 941 on sep8, 927 on sep7_devices | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000; ceiling 100,000; goal 99,500 | 99,081 after synthesis (LANES = 3) | sign-off 036 |
| Outline | 1.5:1, at most 55% at the floorplan, at most 31,650 um2 | 217.84 x 145.26 um, 54.7%, 31,643 um2 | sign-off 036 |
| Pins, pin order and layers | those of release 1.2 | equal to the pin table | `make check-pins` (run 036) |
| Lane registers to bank read pins | goal at most 40 um | 39.9, 24.0, 17.8 um | `make lane-distance` (run 036) |
| Static IR drop | at most 2.5% a rail; goal no higher than release 1.2 | VDD 0.88%, VSS 0.84% | sign-off 036 |
| Power, workload at TT | estimate; goal at most 59.0 mW | 45.3 mW | sign-off 036 |
| Routed wire length | goal at most 850,000 um | 790,834 um | sign-off 036 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 036 |
| Clock skew, insertion delay (clk, SS) | bounded | 24.2 ps, 241 ps mean | sign-off 036 |
| Coverage of the RTL | 90% lines and branches | 97.6% lines, 96.6% branches | sign-off 036 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off 036 |
| Scan chains | at most 1,000 flops | 32 chains, longest 595, all shift | `make scan-shift` (run 036) |
| Equivalence, netlists to RTL | proved | proved | sign-off 036 |
| Hand-off views, SS against FF | fast below slow | clock-to-output ratio at most 0.69 | `make check-handoff` (run 036) |

Figures on SRAM paths, and the power and IR drop, rest on typical-only
SRAM views and are estimates.

## Release 1.3

Release 1.3 is a drop-in for the chip: the same outline, pins, pin order
and layers as release 1.2 (`flow/pin_table.tsv`, generated from release
1.2's routed DEF, places every signal pin), the same function and cycle
counts, with the testbench of release 1.2 locked unchanged. The RTL of
release 1.2 is folded into `rtl/`, `model/`, `tb/` and `tests/cases/`
(commit `fdedaba`). What changed (`doc/plan.rst`, section 14; the analysis
of release 1.2 in `runs/030_release12_analysis.rst`):

- **Floorplan.** The three lane banks stand in one column east of their
  lanes, pins facing west toward them, in lane order from north to south
  (runs 033 and 035). The floorplan check's bank rule follows.
- **Power.** A clock gate in front of each of the ten SRAM clock pins,
  enabled by that macro's own enable (run 034), takes the SRAM power from
  36.6 to 17.1 mW.
- **Hold.** The ECO stage repairs every routed end below 12 ps at FF
  (run 032).

| Figure | Release 1.2 (run 028) | Release 1.3 (run 036) |
|---|---|---|
| Power, workload at TT (estimate) | 65.4 mW | 45.3 mW |
| SRAM macros, sequential, clock, combinational | 36.6, 18.4, 7.6, 2.7 mW | 17.1, 18.4, 7.2, 2.6 mW |
| Routed wire length | 931,796 um | 790,834 um |
| Setup at SS / hold at FF | +31.9 / +8.2 ps | +33.4 / +11.0 ps |
| Hold buffers | 1,428 | 1,264 |
| Cells after synthesis | 99,220 | 99,081 |
| Lanes to banks | 118.1, 102.8, 49.5 um | 39.9, 24.0, 17.8 um |
| IR drop VDD, VSS | 1.77%, 2.25% | 0.88%, 0.84% |

Verdicts:

- `make signoff` from a clean checkout of `51990d8` (run 036, 62 minutes):
  every check passes and the goals are open on the two step budgets alone,
  but the faults check could not copy the project to a full disk and ended
  in error, so the verdict printed was SIGNOFF FAIL. `signoff run --only
  faults` on the same build then passed 2 of 2. The project's own checks
  passed, 7 of 7.
- `signoff run signoff/nsv.toml --release` (run 037, on commit `14d715f`,
  which adds the recorded figures and pictures, same build) gives SIGNOFF
  FAIL on the two open goals alone: 29 checks pass, the faults check
  catches all 10 planted faults and the record check finds all 18 figures
  as run 036 recorded them.

To rebuild a release, make a worktree at its commit and run its `make
signoff` (or `make final handoff` for the layout and views alone):

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.1 | `21bc3ec` | release 1.1 |
| 1.2 | `02dc499` | release 1.1, then the ECO of release 1.2 on it |
| 1.3 | `51990d8` (figures), this commit | release 1.3 |

## Release 1.2

Release 1.2 (commit `02dc499`) is release 1.1 with four step-length features that let the host
see a step that ran past its period: STEP_LIMIT (address 8, 960 cycles
after a core reset), STEP_CYCLES (21), LATE_COUNT (22) and the sticky
`late` bit 7 of STATUS (`doc/interface.rst`, section 4.1). No port or pin
changes. The chip already holds the release 1.1 layout, so the change is an
ECO on its routed database (`doc/plan.rst`, section 13):

- The RTL change and the testbench, model and case change were patches,
  `eco/rtl.patch` and `eco/tests.patch`, which make applied to a copy of
  the sources under `build/eco` (`make eco-source`). Release 1.3 folds
  them into the checkout.
- `make eco-final` synthesizes the copy with the project's synthesis
  script, compares it register by register with the release 1.1 synthesis
  (`scripts/eco_cones.py`), copies the cones of the 95 new and 183 changed
  registers into the routed release 1.1 database, removes the 593 gates
  that they replace, places and routes only the new cells and their nets,
  repairs them, and writes the DEF, GDS, netlist and SPEF
  (`flow/scripts/eco_functional.tcl`). The new registers are stitched onto
  two scan chains. No spare cell served: the spare grid of 48 points holds
  33 groups outside the macros and the keep-out, with 17 flops (none of
  them a scan flop) and 330 gates, against the patch's 95 registers and
  1,234 gates.
- `signoff/nsv-eco1.toml` judges the ECO with the same locked limits, a
  frozen table against the routed release 1.1 DEF (ports, pins, pin order,
  outline, placement and clock tree kept, with the removed cells and the
  new clock leaves listed) and goals on the size of the change.

`make signoff` from a clean checkout (run 028, commit `8a63b6a`) builds
release 1.1 to GDS, then the ECO, and judges both:

- `signoff/nsv.toml` (release 1.1) gives SIGNOFF OPEN, with the figures of
  run 026 unchanged, and the project's own checks pass, 5 of 5.
- `signoff/nsv-eco1.toml` (release 1.2) gives SIGNOFF OPEN on the same two
  goals, with its frozen table and its own goals met, and the project's
  own checks on the ECO build pass, 5 of 5.
- `signoff run signoff/nsv-eco1.toml --release` (run 029) gives
  SIGNOFF FAIL on the two open goals alone (run 029b, on commit
  `a6b26ce`): every other check passes, the frozen table and the ECO's
  goals included, and the faults check catches all 9 planted faults. The
  first release run (029) had left 6 of them unjudged, since their commands
  needed the ECO's database in the project's copy, and was mended by
  `make -o`.

At commit `02dc499`, `make final eco-final` rebuilds release 1.2, and
`make handoff FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth
HANDOFF_DIR=build/eco/handoff` writes its views. The integration notes give
its registers (`doc/integration.rst`, section 4.4).

## Release 1.1

Release 1.1 is the design of commit `069866c` (RTL frozen at `9516fb8`),
laid out and checked in runs 026 and 027 (`runs/`), and handed off from that
routed build (`make handoff`: GDS, LEF, netlist, Liberty at SS and FF, SPEF
at SS and FF, SDC of each mode and corner) with the clone record and the
integration notes. The block is **not signed off**:

- `make signoff` from a clean checkout (run 026) gives SIGNOFF OPEN. Every
  check passes but the two step budgets at 32 devices and 32 outputs, which
  stand in `signoff/pending`, and the project's own checks pass, 6 of 6.
- `signoff run signoff/nsv.toml --release` (run 027, on commit
  `98324a0`, which adds only the figures recorded by run 026) gives
  SIGNOFF FAIL on the two open goals alone: every other check passes and
  the faults check catches all 9 planted faults.

Chip integration must take two interface changes against release 1.0
(`doc/integration.rst`, sections 4.1 and 4.3):

- The overrun mark (`solution_tuser[1]`) stands on the `tlast` beat of a
  solution packet only, and is 0 on every other beat. The singular mark
  stays on every beat. The first beats may leave while the engine still
  solves, and the step ends at the later of the `tlast` beat and the
  `source_tlast` beat, with the next gate or load beat taken from 5 cycles
  after it.
- Every ring node adds one to the `node` field of an enumerate packet, and
  only an unaddressed node takes it, so a ring reset of one engine alone is
  mended by the host's next enumeration. The host enumerates after every
  ring reset.

The repository keeps no tags.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and host
compiler (`model/`), the RTL of every unit with three lanes, the testbench
(12 runs, all passing, every unstalled step at exactly the model's cycle
count), the constraints by mode, the flow from synthesis to GDS with a fixed
outline, clock trees, scan chains that follow the clock gates, routing, ECO
stage, spare cells and hand-off views, the project's own checks (floorplan,
fanout, scan shift, four-state reset, hand-off views, each also planted as
a sign-off fault), the integration notes, and the cases of the fourth
design review (`doc/design_review.rst`, section 4): the device pass and the
output alongside the solve with MARK words (CR-1 to CR-3, FR-2 to FR-8),
the section end 13 cycles after its last PIVOT, specified and modeled as
the RTL takes it (FR-9, the pivot_end case in the patterns run), the ring
enumeration after a ring reset alone (TR-7, a ring of eight on the bench),
the area margin (CR-4, 54.5% at the floorplan) and the lane
placement trial (run 023, regions not kept). Mutants 93 and 109 of release
1.0 are killed, and the one survivor of the changed RTL is shown equivalent
within the specified configuration (`doc/testbench.rst`, section 7). The
ground-sweep term of the device pass start binds on the sweep case, in the
model and on the bench (FR-2, `doc/testbench.rst`, section 7.3).

Closed for release 1.2: the step-length registers, specified
(`doc/interface.rst`, section 4.1), modeled and tested in the patched copy
(`doc/testbench.rst`, section 8, where each new check is shown failing on
a faulty copy of the RTL patch), and the ECO stage, its sign-off
configuration, its frozen table and goals, and the project's own checks on
the ECO build.

Closed for release 1.3: the fold of release 1.2 into the RTL of record,
the analysis of release 1.2's power, wire and hold (run 030), the
floorplan with the banks beside their lanes, the SRAM clock gates, the
hold margin on the routed block, the pin table, every goal of the release
(`doc/plan.rst`, section 14) and the review findings RR-1 to RR-5 and
PR-1 to PR-11 as `doc/design_review.rst`, sections 5 and 6, resolve them.

Open:
- Release 1.3: the mutant draw of run 036 leaves one survivor in the new
  gate logic, the test enable of the node table's clock gate stuck at 1
  (mutant 4), which changes only power, so no bench run can see it. Lane
  0's registers lie 39.9 um from its bank, at the edge of the 40 um goal,
  and the lanes' places follow the placer's solution (run 031). The
  clock gates of the working vector's regions (run 034, 8.2 mW more) were
  not kept, since they pushed the hold buffers to 1,445. The power figure
  is an estimate on the locked workload, which never reads the upper
  schedule RAM; no full-size case was measured (PR-9). The sign-off gives
  no IR figure by rail, so the goal bounds the worst rail and the record
  compares each rail by hand (PR-7). Run 036's faults check ended in
  error on a full disk; it passed alone and in the release run 037 on the same build.
- Both step budgets are missed at 32 devices and 32 outputs on some
  eight-level patterns, in the model and on the bench alike
  (`doc/plan.rst`, section 12). sep7_devices meets both (225 and 927
  cycles). sep8_devices takes 245 and 983, because its device leaves are
  solved last and no mark can name them before the section ends; sep8_open
  (every diode blocking after a reset) takes 259 and 997; conducting (three
  leaf pairs joined by conducting diodes) takes 262 and 1,032, its solve
  section alone 221 cycles. Four devices a map update cycle (run 024) would
  take sep8_devices to 969 at 855 um2 more area and were not built. Every
  case with its own device and output counts meets both budgets.
- The early set of the sticky overrun bit (mutant 0 of release 1.0) can be
  seen only by a ring read whose core sample falls in those cycles, and has
  no test.
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- The sep8 program fills 509 of the 511 schedule words.
- The clock report (`scripts/clock_report.tcl`) is a report of skew and
  insertion delay with no limit of its own, and is not a check.
- Release 1.2: the list of units that the ECO's netlist comparison treats
  as patched (`ECO_UNITS` in the Makefile) is kept by hand. The stage's
  retry of a detailed route that stops on a pin without access has never
  run. The sign-off's DRC deck reads a sample of 66 of the die's 330
  windows in every run, so the ECO's cells are not all under the deck.
  No CLEAR of the late bit is placed in F + 1, and no RTL whose late bit
  is set a cycle early or late was run. A second mutant draw (seed 2)
  caught 23 of 30 and 16 of 20, with every survivor in release 1.1 logic,
  and those survivors have no better test yet.

## Using it

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, ImageMagick and Python 3 with NumPy. The test
command is

    make ci

which runs the model's physics check and case replay, the unit benches,
the flow through detailed placement with the floorplan and pin-table checks
and `signoff --early`, the function sign-off on the placed DEF (`signoff run
signoff/nsv.toml -D layout=10_detail_place --only
lock,design,bench,coverage,mutants,placement`), the fanout check, the
scan shift through every chain, the four-state reset check and the
equivalence check, and ends with a line `N passed, N failed` (17 minutes on
a clean clone of `a69afd7`: 8 passed, 0 failed). The goals need the routed
block's figures and are judged by the whole sign-off. `make signoff`
rebuilds every stage to GDS and the hand-off views from empty build
folders, and runs the whole sign-off and the project's own checks (about
65 minutes, with 4 cores for the sign-off command); `make handoff` writes the GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC by mode and corner, and `make check-handoff`
holds the two Liberty views against each other, reads each back at a top
level, times the netlist flat with each corner's SPEF and each mode's SDC
and prints the port table. `make clone-record`, `make picture-units` and
`make hold-record` renew the clone record, the placement picture by unit
and the hold-buffer breakdown by path class from a routed build;
`make power-record`, `make wire-record` and `make leakage-record` give the
power by unit and part with the enable duties, the wire by unit and net
class, and the leakage at the slow corner; `make lane-distance` and `make
check-pins` hold the lanes' register centres against their banks and the
die and pins against the pin table of release 1.2.

## Documents

- [doc/plan.rst](doc/plan.rst): the block plan, floorplan, clocking, budgets,
  sizing and RTL freeze.
- [doc/engine.rst](doc/engine.rst): the programming model (schedule word,
  operation classes, timing, node map, step order).
- [doc/interface.rst](doc/interface.rst): ports, load packets, registers,
  ring protocol and resets.
- [doc/testbench.rst](doc/testbench.rst): case files, runs and coverage of
  the review findings.
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  cover.
- [doc/integration.rst](doc/integration.rst): integration notes (outline,
  pins, keep-out, clocks and port budgets, resets, ring, scan, power and the
  hand-off views).
- [doc/clones.rst](doc/clones.rst): the clone record, generated from the
  routed block.
- [runs/](runs/): the run table and a record of each run that decided
  something.
