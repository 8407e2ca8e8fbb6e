# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. Release 1.2 adds step-length registers to release 1.1 as an ECO on
its routed database. The whole sign-off run 028 on commit `8a63b6a` gives
**SIGNOFF OPEN** for both releases: every check passes but the two step
budgets at 32 devices and 32 outputs, which stand open in `signoff/pending`,
so the block is **not signed off**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The figures are those of release 1.2 in the whole sign-off run 028 (`make
signoff` from a clean checkout of commit `8a63b6a`, record in `runs/`),
the testbench figures from the same run on the patched copy. Release 1.1
gives the same figures as in run 026 (`runs/026_release11_signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0 | +31.9 ps (func, SS) | sign-off 028 |
| Hold, every mode and corner | slack >= 0 | +8.2 ps (func, FF) | sign-off 028 |
| Quiet step, worst case | at most 240 cycles | **262, open** (conducting); 231 on sep8, 225 on sep7_devices | bench `+test=patterns` |
| Event step, worst case | at most 960 cycles | **1,032, open** (conducting); 941 on sep8, 927 on sep7_devices | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000; ceiling 100,000 | 99,220 after synthesis (LANES = 3) | sign-off 028 |
| Outline | 1.5:1, at most 55% at the floorplan, at most 31,650 um2 | 217.84 x 145.26 um, 54.7%, 31,643 um2 | sign-off 028 |
| ECO: cells added, moved, nets rerouted | at most 1,700, 0, 3,600 | 1,503, 0, 3,315 | sign-off 028 |
| ECO: frozen ports, pins, outline, placement, clock tree | unchanged but the listed cells | 7 of 7 | sign-off 028 |
| Static IR drop | at most 2.5% a rail | 2.25% | sign-off 028 |
| Power, workload | estimate | 65.4 mW | sign-off 028 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 028 |
| Clock skew, insertion delay (clk, SS) | bounded | 38.6 ps, 230 ps mean | sign-off 028 |
| SLVT share | at most 28% | 7.1% of routed cells | `make check-fanout` (run 028) |
| Register fanout | at most 24 | 23 | `make check-fanout` (run 028) |
| Coverage of the RTL | 90% lines and branches | 97.6% lines, 96.6% branches | sign-off 028 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off 028 |
| Scan chains | at most 1,000 flops | 32 chains, longest 680, all shift | `make scan-shift` (run 028) |
| Equivalence, netlists to RTL | proved | proved | sign-off 028 |
| Hand-off views, SS against FF | fast below slow | clock-to-output ratio at most 0.68 | `make check-handoff` (run 028) |

Figures on SRAM paths, and the power, rest on typical-only SRAM views and
are estimates.

## Release 1.2

Release 1.2 is release 1.1 with four step-length features that let the host
see a step that ran past its period: STEP_LIMIT (address 8, 960 cycles
after a core reset), STEP_CYCLES (21), LATE_COUNT (22) and the sticky
`late` bit 7 of STATUS (`doc/interface.rst`, section 4.1). No port or pin
changes. The chip already holds the release 1.1 layout, so the change is an
ECO on its routed database (`doc/plan.rst`, section 13):

- The RTL change and the testbench, model and case change are patches,
  `eco/rtl.patch` and `eco/tests.patch`, which make applies to a copy of
  the sources under `build/eco` (`make eco-source`). The RTL in `rtl/`
  stays that of release 1.1.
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

To rebuild release 1.1, run `make final handoff`. To rebuild release 1.2,
run `make final eco-final`, then `make handoff FLOW_DIR=build/eco/flow
SYNTH_DIR=build/eco/synth HANDOFF_DIR=build/eco/handoff`. The hand-off
views of release 1.2 come from the ECO's database, and the integration
notes give the new registers and what changed against release 1.1
(`doc/integration.rst`, section 4.4). `doc/images/nsv_eco.png` marks the
cells that the ECO added and removed.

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

Open:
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
the flow through detailed placement with the floorplan checks and
`signoff --early`, the function sign-off on the placed DEF (`signoff run
signoff/nsv.toml -D layout=10_detail_place --only
lock,design,bench,coverage,mutants,placement,goals`), the same for the
patched copy of release 1.2 (`signoff run signoff/nsv-eco1.toml --only
lock,design,bench,coverage,mutants`), the fanout check, the
scan shift through every chain, the four-state reset check and the
equivalence check, and ends with a line `N passed, N failed`. With the
two open goals, the function sign-off ends OPEN, which passes. `make
signoff` rebuilds every stage to GDS from empty build folders, then the ECO
of release 1.2, and runs the whole sign-off and the project's checks on
both builds (about 115 minutes, with 4 cores for the sign-off command); `make handoff` writes the GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC by mode and corner, and `make check-handoff`
holds the two Liberty views against each other, reads each back at a top
level, times the netlist flat with each corner's SPEF and each mode's SDC
and prints the port table. `make clone-record`, `make picture-units` and
`make hold-record` renew the clone record, the placement picture by unit
and the hold-buffer breakdown from a routed build.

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
