# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro at 960 MHz (SS, 0.63 V, 100 C) that
refactors and solves a sparse nodal matrix of up to 24 nodes every 1 us step,
with ideal switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. It is **not signed off**: the whole sign-off run gives SIGNOFF OPEN,
with every check passed but the event-step budget of the separator patterns.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The layout figures come from the whole sign-off run 015 (RTL of commit
`98f0de2`, flow of `2962422`, configuration of `707e3a3`); the testbench
figures from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 960 MHz, slack >= 0 | +34.3 ps (SS) | sign-off 015 |
| Hold, every mode and corner | slack >= 0 | +6.8 ps (FF) | sign-off 015 |
| Quiet step | at most 240 cycles | 238 (longest of all runs) | bench `+test=patterns` |
| Event step | at most 960 cycles | **1,191** (sep7, two eliminations); 828 on every other case | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | bench `+test=arith` |
| Cells | about 50,000 | 93,225 after synthesis (LANES = 3) | sign-off 015 |
| Outline | 1.5:1, 54% | 214.8 x 143.1 um, 54.0% | run 009 |
| Static IR drop | at most 2.5% a rail | 1.81% VDD, 1.71% VSS | sign-off 014, 015 |
| Power, workload | estimate | 58.6 mW | sign-off 015 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | sign-off 015 |
| Clock skew, insertion delay (clk, SS) | bounded | 27.9 ps, 220 to 252 ps | run 014 |
| SLVT share | at most 28% | 5.2% of placed cells | run 012 |
| Register fanout | at most 24 | 21 | `make check-fanout` |
| Coverage of the RTL | 90% lines and branches | 97.2% lines, 96.1% branches | sign-off 015 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off 015 |
| Scan chains | at most 1,000 flops | 32 chains, longest 583, all shift | `make scan-shift` (run 008) |
| Equivalence, placed netlist to RTL | proved | proved in 29 s | `make equivalence` (run 005) |

Figures on SRAM paths rest on typical-only SRAM views and are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and host
compiler (`model/`), the RTL of every unit with three lanes, the testbench
(12 runs, all passing), the constraints by mode, the flow from synthesis to
GDS with clock trees, routing, ECO stage, spare cells and hand-off views,
and the project's own checks (floorplan, fanout, scan shift, four-state
reset, equivalence). RTL freeze is declared at commit `98f0de2`
(`doc/plan.rst`, section 11).

Open:
- The event step of the 192-entry separator patterns with a diode re-solve
  takes 1,191 cycles (sep7) and 1,174 in the model (sep8) against 960,
  listed in `signoff/pending`. The cause is in `model/NOTES.txt`,
  section 4.
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- The hand-off Liberty views have not been read back into a top-level run.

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
and FF, netlist, SPEF and SDC.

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
