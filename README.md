# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, FP32 fused multiply-add lanes and a host
schedule. It is **not signed off**: the flow reaches a legal placement in CI,
the stages after it are a first version, and the event-step budget of the
separator patterns is missed (below).

<img src="doc/images/nsv_placed.png" width="400" alt="placed nsv, three lanes">

## Targets and results

Figures come from commit `cae140c` (placement, LANES = 3) and `71a4482`
(testbench); the run that made each is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 960 MHz | placed WNS +29.2 ps, TNS 0 (ideal clocks) | flow, `make place` |
| Hold before the clock tree | none yet | +20.8 ps | flow, `make place` |
| Quiet step | at most 240 cycles | 238 (longest, all runs) | bench, `+test=patterns` |
| Event step | at most 960 cycles | **1,191** (sep7, two eliminations); 828 on every other case | bench, `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench, `+test=arith` |
| Cells | about 50,000 | 93,232 after synthesis (LANES = 3) | `make synth` |
| Outline | 1.5:1, 54% | 214.8 x 143.1 um, 54.0% (60.6% placed) | `make floorplan` |
| SLVT share | at most 28% | 4.9% of placed cells | `make check-fanout` |
| Register fanout | at most 24 | 21 | `make check-fanout` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage of the RTL | 90% lines and branches | 97.2% lines, 96.1% branches | `signoff --only coverage` |
| Scan chains | at most 1,000 flops | 32 chains, longest 583, all shift | `make scan-shift` (run 008) |
| Equivalence, placed netlist to RTL | proved | proved in 37 s | `make equivalence` (run 005) |
| Routing, IR drop, DRC, LVS, power | see the limits | not run to sign-off | |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and host
compiler (`model/`), the RTL of every unit at full size with three lanes, the
testbench (12 runs, all passing), the constraints by mode, the flow through
detailed placement with its floorplan, grid, scan and checks, equivalence of
the placed netlist, and the four-state reset check.

Open:
- The event step of the 192-entry separator patterns with a diode re-solve
  (1,191 and 1,174 cycles against 960), listed in `signoff/pending`. Its
  cause is in `model/NOTES.txt` section 4.
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- Clock trees, routing, fill, GDS, ECO and the hand-off views exist as a
  first version and have not been through a whole sign-off run.

## Using it

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3 with NumPy. The test command is

    make ci

which runs the function sign-off (`signoff run signoff/nsv.toml --only
lock,design,bench,coverage,mutants,goals`), the model's physics check, the
unit benches, the flow through detailed placement with the floorplan checks
and `signoff --early`, the fanout check, the scan shift through every chain,
the four-state reset check and the equivalence check, and ends with a line
`N passed, N failed`. Other
targets: `make synth`, `place`, `route`, `picture`, `signoff`, `handoff`.

## Documents

- [doc/plan.rst](doc/plan.rst): the block plan, floorplan, clocking, budgets
  and sizing.
- [doc/engine.rst](doc/engine.rst): the programming model (schedule word,
  operation classes, timing, node map, step order).
- [doc/interface.rst](doc/interface.rst): ports, load packets, registers,
  ring protocol and resets.
- [doc/testbench.rst](doc/testbench.rst): case files, runs and coverage of
  the review findings.
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  cover.
- [runs/](runs/): the run table and a record of each run that decided
  something.
