# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. The whole sign-off run 026 on commit `069866c` gives **SIGNOFF
OPEN**: every check passes but the two step budgets at 32 devices and 32
outputs, which stand open in `signoff/pending`, so the block is **not signed
off**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The figures come from the whole sign-off run 026 (`make signoff` from a
clean checkout of commit `069866c`, record in `runs/`), the testbench
figures from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0 | +34.5 ps (func, SS) | sign-off 026 |
| Hold, every mode and corner | slack >= 0 | +4.9 ps (func, FF) | sign-off 026 |
| Quiet step, worst case | at most 240 cycles | **262, open** (conducting); 231 on sep8, 225 on sep7_devices | bench `+test=patterns` |
| Event step, worst case | at most 960 cycles | **1,032, open** (conducting); 941 on sep8, 927 on sep7_devices | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000; ceiling 100,000 | 98,834 after synthesis (LANES = 3) | sign-off 026 |
| Outline | 1.5:1, at most 55% at the floorplan, at most 31,650 um2 | 217.84 x 145.26 um, 54.5%, 31,643 um2 | sign-off 026 |
| Static IR drop | at most 2.5% a rail | 2.27% | sign-off 026 |
| Power, workload | estimate | 65.5 mW | sign-off 026 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 026 |
| Clock skew, insertion delay (clk, SS) | bounded | 38.8 ps, 229 ps mean | sign-off 026 |
| SLVT share | at most 28% | 5.7% of placed cells | `make check-fanout` (run 026) |
| Register fanout | at most 24 | 23 | `make check-fanout` (run 026) |
| Coverage of the RTL | 90% lines and branches | 97.5% lines, 96.4% branches | sign-off 026 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off 026 |
| Scan chains | at most 1,000 flops | 32 chains, longest 593, all shift | `make scan-shift` (run 026) |
| Equivalence, netlists to RTL | proved | proved | sign-off 026 |
| Hand-off views, SS against FF | fast below slow | clock-to-output ratio at most 0.68 | `make check-handoff` (run 026) |

Figures on SRAM paths, and the power, rest on typical-only SRAM views and
are estimates.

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
within the specified configuration (`doc/testbench.rst`, section 7).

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
lock,design,bench,coverage,mutants,placement,goals`), the fanout check, the
scan shift through every chain, the four-state reset check and the
equivalence check, and ends with a line `N passed, N failed`. With the
two open goals, the function sign-off ends OPEN, which passes. `make signoff` rebuilds every stage to GDS from empty
build folders and runs the whole sign-off and the project's checks (about
50 minutes on 4 cores); `make handoff` writes the GDS, LEF, Liberty at SS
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
