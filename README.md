# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. The whole sign-off run 018 gives **SIGNOFF PASS**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The layout figures come from the whole sign-off runs 017 and 018 on the RTL
of commit `48cc249` (layout built by `make signoff`, configuration and
records of the commit that carries run 018); the testbench figures from the
same runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0 | +37.7 ps (func, SS) | sign-off 018 |
| Hold, every mode and corner | slack >= 0 | +9.6 ps (FF) | sign-off 018 |
| Quiet step | at most 240 cycles | 235 (sep7, longest of all runs) | bench `+test=patterns` |
| Event step | at most 960 cycles | 955 (sep8, two eliminations) | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000 | 93,482 after synthesis (LANES = 3) | sign-off 018 |
| Outline | 1.5:1, 54% | 214.97 x 143.37 um, 54.0% | sign-off 018 |
| Static IR drop | at most 2.5% a rail | 1.78% | sign-off 018 |
| Power, workload | estimate | 59.8 mW | sign-off 018 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 018 |
| Clock skew, insertion delay (clk, SS) | bounded | 20.2 ps, 237 ps mean | sign-off 018 |
| SLVT share | at most 28% | 4.7% of placed cells | `make check-fanout` (run 017) |
| Register fanout | at most 24 | 23 | `make check-fanout` (run 017) |
| Coverage of the RTL | 90% lines and branches | 97.2% lines, 96.2% branches | sign-off 018 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off 018 |
| Scan chains | at most 1,000 flops | 32 chains, longest 583, all shift | `make scan-shift` (run 017) |
| Equivalence, netlists to RTL | proved | proved | sign-off 018 |
| Hand-off views, SS against FF | fast below slow | clock-to-output ratio at most 0.68 | `make check-handoff` (run 017) |

Figures on SRAM paths rest on typical-only SRAM views and are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and host
compiler (`model/`), the RTL of every unit with three lanes, the testbench
(12 runs, all passing), the constraints by mode, the flow from synthesis to
GDS with clock trees, routing, ECO stage, spare cells and hand-off views,
the project's own checks (floorplan, fanout, scan shift, four-state reset,
hand-off views), and both step budgets on every case. The event step of the
separator patterns was brought within 960 cycles by running the forward
substitution inside the elimination section (run 016). The RTL is frozen at
commit `48cc249` (`doc/plan.rst`, section 11).

Open:
- The step budgets hold with small margins on the separator patterns: 5
  cycles on each budget on the bench.
- The model gives the RTL's cycle count on every counted bench step but two,
  whose gate beat comes while a node table just loaded is still being
  copied (`doc/testbench.rst`, section 7). The bench reports the count
  against the model and does not fail on a difference.
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- The clock report (`scripts/clock_report.tcl`) is a report of skew and
  insertion delay with no limit of its own, and is not a check.

## Using it

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, ImageMagick and Python 3 with NumPy. The test
command is

    make ci

which runs the function sign-off (`signoff run signoff/nsv.toml --only
lock,design,bench,coverage,mutants,goals`), the model's physics check, the
unit benches, the flow through detailed placement with the floorplan checks
and `signoff --early`, the fanout check, the scan shift through every chain,
the four-state reset check and the equivalence check, and ends with a line
`N passed, N failed`. `make signoff` rebuilds every stage to GDS from empty
build folders and runs the whole sign-off and the project's checks (about
50 minutes on 4 cores); `make handoff` writes the GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC, and `make check-handoff` holds the two
Liberty views against each other and reads each back at a top level.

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
- [doc/clones.rst](doc/clones.rst): the clone record.
- [runs/](runs/): the run table and a record of each run that decided
  something.
