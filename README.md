# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. The whole sign-off run 021 on commit `16710b4` gives **SIGNOFF
OPEN**: every check passes but three goals, which stand open in
`signoff/pending`, so the block is **not signed off**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The figures come from the whole sign-off run 021 (`make signoff` from a
clean checkout of commit `16710b4`, record in `runs/`), the testbench
figures from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0 | +38.0 ps (func, SS) | sign-off 021 |
| Hold, every mode and corner | slack >= 0 | +8.5 ps (func, FF) | sign-off 021 |
| Quiet step, separator patterns | at most 240 cycles | 232 (sep7) | bench `+test=patterns` |
| Event step, separator patterns | at most 960 cycles | 947 (sep8, two eliminations) | bench `+test=patterns` |
| Steps at 32 devices and 32 outputs | 240 and 960 cycles | **260 and 1,017, open** | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000; ceiling 100,000 | 97,084 after synthesis (LANES = 3) | sign-off 021 |
| Outline | 1.5:1, 54%, goal 30,900 um2 | 217.84 x 145.26 um, 54.0%, **31,643 um2, open** | sign-off 021 |
| Static IR drop | at most 2.5% a rail | 2.23% | sign-off 021 |
| Power, workload | estimate | 59.4 mW | sign-off 021 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 021 |
| Clock skew, insertion delay (clk, SS) | bounded | 43.7 ps, 249 ps mean | sign-off 021 |
| SLVT share | at most 28% | 5.3% of placed cells | `make check-fanout` (run 021) |
| Register fanout | at most 24 | 23 | `make check-fanout` (run 021) |
| Coverage of the RTL | 90% lines and branches | 97.3% lines, 96.3% branches | sign-off 021 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off 021 |
| Scan chains | at most 1,000 flops | 32 chains, longest 586, all shift | `make scan-shift` (run 021) |
| Equivalence, netlists to RTL | proved | proved | sign-off 021 |
| Hand-off views, SS against FF | fast below slow | clock-to-output ratio at most 0.69 | `make check-handoff` (run 021) |

Figures on SRAM paths, and the power, rest on typical-only SRAM views and
are estimates.

## Release 1.0

Release 1.0 is the design of commit `16710b4`, laid out and checked in
runs 021 and 022 (`runs/`). It is handed off from that routed build
(`make handoff`: GDS, LEF, netlist, Liberty at SS and FF, SPEF at SS and FF,
SDC of each mode and corner) with the clone record and the integration
notes. The block is **not signed off**:

- `make signoff` from a clean checkout (run 021) gives SIGNOFF OPEN. Every
  check passes but the goals, whose three misses stand in
  `signoff/pending`, and the project's own checks pass, 6 of 6.
- `signoff run signoff/nsv.toml --release` (run 022, on commit `e5bcd9e`,
  which adds only the recorded figures) gives SIGNOFF FAIL: the three open
  goals, and one planted fault (the slow view given as the fast one) that
  the copy of the project remade away. That fault entry is mended and was
  caught in a faults-only run; the release run was not repeated.

The repository keeps no tags.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and host
compiler (`model/`), the RTL of every unit with three lanes, the testbench
(12 runs, all passing, every unstalled step at exactly the model's cycle
count), the constraints by mode, the flow from synthesis to GDS with a fixed
outline, clock trees, scan chains that follow the clock gates, routing, ECO
stage, spare cells and hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC by mode and corner, clone record), the project's own
checks (floorplan, fanout, scan shift, four-state reset, hand-off views,
each also planted as a sign-off fault), the integration notes, and the
cases of the third design review: injection waits inside timed windows
(fixed in the compiler, checked by the model and by source-gap runs),
`EVENT_SOLVE` outside the solve section, the host's gap after a node-table
load, the state after a core reset and the keep-out in the hand-off
abstract. The RTL is frozen at commit `16710b4` (`doc/plan.rst`, section 11).

Open:
- Both step budgets are missed with 32 devices and 32 outputs on the
  separator patterns: 260 and 1,017 cycles (sep7_devices, sep8_devices).
  The event unit was sped up (two devices a map update cycle, +0 outputs by
  slot mask, one read an open diode, from 291 and 1,112); four devices a
  cycle missed the clock. Closing them needs shorter sections from the
  compiler or an output that overlaps the last device pass
  (`doc/plan.rst`, section 5). The budgets hold with the device and output
  counts of every other case, with 8 cycles to spare on the quiet step
  (sep7) and 13 on the event step (sep8).
- The die is 31,643 um2 against the outline goal of 30,900 um2, since the
  event unit's change added 2.8% of cell area and the outline was derived
  again at 54%.
- Two mutants that survive since the event unit's change (93 and 109) have
  no better test yet (`doc/testbench.rst`, section 7).
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- An engine whose ring reset is pulsed alone takes a ring address that
  another engine already holds; the chip must reset the eight rings
  together and enumerate after it (`doc/integration.rst`). There is no test.
- The sep8 program fills 508 of the 511 schedule words.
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
three open goals, the function sign-off ends OPEN, which passes. `make signoff` rebuilds every stage to GDS from empty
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
