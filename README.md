# Logone-NSV nodal solver engine (`nsv`)

`nsv` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor: one flat ASAP7 hard macro (SS, 0.63 V, 100 C) that refactors and
solves a sparse nodal matrix of up to 24 nodes every 1 us step, with ideal
switches and diodes, three FP32 fused multiply-add lanes and a host
schedule. One layout is judged at two core clocks, 960 MHz (level `nsv`)
and 1.05 GHz (level `nsv1050`). Release 1.6 shows a lane's write to the
working vector to an operation issued 7 cycles after it, instead of 9, and
meets both step budgets at 32 devices and 32 outputs (238 and 952 cycles).
Release 1.6.1 mends three defects of release 1.6 at the ring and stream
ports in a new layout. The whole sign-off run 052 on commit `77be33e`
gives SIGNOFF OPEN at both grades, open on the project's routed wire
length goal alone; both step budgets of the specification are met. Run
053, `make signoff` from a clean checkout of `26a951a` with no build
folder, gives the same verdicts and every recorded figure of run 052
again. The block is **not signed off**.

<img src="doc/images/nsv_routed.png" width="400" alt="routed nsv, three lanes">

## Targets and results

The figures are those of release 1.6.1 in the whole sign-off run 052
(`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`77be33e`, record in `runs/052_release161_signoff.rst`), at each grade,
with the records made on the same build. Run 053 (`make signoff` from a
clean checkout of `26a951a`, record in `runs/053_clean_checkout_signoff.rst`)
gave each of the figures recorded in `runs/signoff.csv` again, digit for
digit, and the own checks' figures with them.

| Target | Limit | `nsv` (960 MHz) | `nsv1050` (1.05 GHz) | Run |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | slack >= 0; goal +30 ps (960 MHz), +5 ps (1.05 GHz) at SS | +94.8 ps (func, SS) | +5.5 ps (func, SS) | sign-off 052 |
| Hold, every mode and corner | slack >= 0; goal +10 ps at FF | +11.1 ps (FF) | +11.1 ps (FF) | sign-off 052 |
| Hold buffers after the last repair | goal fewer than 1,380 | 1,003 | same layout | hold record (run 052) |
| Quiet step, worst case | at most 240 cycles | 238 (conducting) | 238 cycles, 226.6 ns | bench `+test=patterns` |
| Event step, worst case | at most 960 cycles | 952 (conducting) | 952 cycles, 911.4 ns with the next gate beat | bench `+test=patterns` |
| Lane latency | at most 11 cycles | 11 | 11 | bench `+test=arith` |
| Cells | about 50,000; ceiling 100,000; goal 99,500 | 96,974 after synthesis | same netlist | sign-off 052 |
| Outline, pins, pin order, layers | those of release 1.3 | equal to the pin table | same layout | `make check-pins` (run 052) |
| Lane registers to bank read pins | goal at most 40 um | 27.3, 20.2, 27.9 um | same layout | `make lane-distance` (run 052) |
| Static IR drop, each rail | 2.5%; goal 0.84% (960 MHz), 0.73% (1.05 GHz) | VDD 0.599%, VSS 0.601% | VDD 0.617%, VSS 0.609% | sign-off 052 |
| Power, workload at TT (estimate) | goal at most 48.0 / 53.0 mW | 45.5 mW | 48.3 mW | sign-off 052 |
| Leakage at SS (estimate) | goal at most 3.4 mW | 2.11 mW | same layout | `make leakage-record` (run 052) |
| SLVT share, register fanout | at most 28%, 24 | 9.5% (placed), 23 | same layout | `make check-fanout` (run 052) |
| Routed wire length | goal at most 850,000 um | **869,128 um, missed** | same layout | sign-off 052 |
| Router violations, DRC beyond stock, LVS | none | 0, 0, pass | 0, 0, pass | sign-off 052 |
| Coverage of the RTL | 90% lines and branches | 99.7% lines, 99.6% branches | same | sign-off 052 |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same RTL | sign-off 052 |
| Mutants, draws with seeds 2, 3, 4 | 26 of 30, 14 of 20 | 27, 27, 27 of 30; 18, 18, 19 of 20 on the release 1.6 RTL, not repeated | same | run 049 |
| Bench and gate-level runs | every run passes | 12 of 12 at 1.0416 ns, 24 of 24 | 12 of 12 at 0.9523 ns, 24 of 24 | sign-off 052 |
| Compatibility run, release 1.5 programs | the 19 without a read at 7 or 8 | pass | pass | `make bench-compatible` (run 052) |
| Scan chains | at most 1,000 flops, every flop | 32 chains, longest 603 | same | `make scan-shift` (run 052) |
| Equivalence, netlists to RTL | proved | proved | proved | sign-off 052 |

Figures on SRAM paths, and the power, leakage and IR drop, rest on
typical-only SRAM views and are estimates.

## Release 1.6.1

Release 1.6.1 is release 1.6 with three defects of the RTL mended, in a
new layout from synthesis with the same floorplan, outline and pins. Each
defect shows at the ports with inputs that the specification allows:

- **Ring read hold** (`doc/interface.rst`, section 5.2). An access in the
  ring cycle that closes a read handshake started a new handshake while
  the same edge loaded the hold with the old register, so a later read
  could be answered DONE with another register's value. The closing cycle
  now counts as part of the handshake, and such an access is answered
  BUSY.
- **DIODE_STATE** (`doc/interface.rst`, section 2.3). The register showed
  the diode states as each test of a device pass finished. It is now a
  register loaded when the drain of a pass ends.
- **Empty solve section** (`doc/engine.rst`, section 8.4). Its end was
  registered a cycle late, and with it the final flags, the drain of a
  pass with reads and the output. It now ends in the cycle in which it
  begins.

The bench checks each rule, and each check fails on a faulty copy that
puts its defect back (`doc/testbench.rst`, section 10). The same release
corrects two statements of the programming model, closes twelve gaps of
the interface, programming model and integration notes, and has the
reference model start a solve section with no words in the cycle in which
an empty elimination ends, as the RTL does.

| Figure | Release 1.6 (run 051) | Release 1.6.1 (run 052) |
|---|---|---|
| Worst quiet step, worst event step | 238, 952 cycles | 238, 952 cycles |
| Setup at SS, 960 MHz / 1.05 GHz | +118.1 / +28.8 ps | +94.8 / +5.5 ps |
| Hold at FF | +13.1 ps | +11.1 ps |
| Hold buffers | 1,111 | 1,003 |
| Cells after synthesis | 96,511 | 96,974 |
| Routed wire length | 872,812 um | 869,128 um |
| Power at 960 MHz / 1.05 GHz (estimate) | 45.3 / 48.1 mW | 45.5 / 48.3 mW |
| Lanes to banks | 18.4, 21.7, 32.9 um | 27.3, 20.2, 27.9 um |

The first placement of the new netlist stacks the lanes 0, 2, 1 from the
north, and the banks follow them, as the floorplan check now requires. The
reciprocal's registers lie in the southeast, and its digit loop keeps
+5.5 ps at 1.05 GHz, against +28.8 ps in run 051
(`runs/052_release161_signoff.rst`, section 5).

Verdicts:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `77be33e`
  (run 052, 137 minutes): `nsv` SIGNOFF OPEN, 28 checks passed and the
  goals open on the routed wire length alone (869,128 um against 850,000);
  `nsv1050` SIGNOFF OPEN, 28 checks passed and the goals open on the same
  goal alone. The project's own checks passed 8 of 8.
- `.ci/run` on a clean clone of `77be33e` with an empty HOME: 8 passed, 0
  failed, in 20 minutes.
- `make signoff` from a clean checkout of `26a951a` with no build folder
  (run 053, 105 minutes): the build folder is made, and the run ends with
  `10 passed, 0 failed` and exit 0. `nsv` and `nsv1050` each give SIGNOFF
  OPEN, 29 checks passed (the record check finds all 18 figures as
  recorded) and the goals open on the routed wire length alone; the own
  checks pass 8 of 8. `.ci/run` on a clean clone of `26a951a`: 8 passed, 0
  failed, in 17 minutes.
- `signoff run signoff/nsv.toml --release` and the same of
  `signoff/nsv1050.toml`, one after the other on the same build with the
  checkout at `c518dd5` (59 and 63 minutes): SIGNOFF FAIL at each level on
  the open wire goal alone, 29 checks passed, the faults check catches all
  10 planted faults and the record check finds all 18 figures as recorded.

## Release 1.6

Release 1.6 changes one rule of the lane timing, so that the block meets
both step budgets (`doc/plan.rst`, section 17; `doc/engine.rst`, section
6). A write to the working vector is seen by an operation issued 7 cycles
after its producer, instead of 9. The lane latency of 11 cycles, the other
distances, the outline, the pins, their order and the layers stay those of
release 1.5. What changed:

- **FMA.** The partial product tree's last level and the offset removal
  share one stage, so the rounded result is registered at the end of t+8,
  and the bank and partial-sum writes wait one register so that the lane
  latency stays 11. The addend is taken in the align stage, so the
  accumulate distance stays 6.
- **Vector forward.** The write data (the result, or the raw factor under
  PUBSCALE) is registered once, written into the vector in t+9, and
  forwarded into the first multiply stage of every lane for an operand read
  in t+8 (review findings VD-1 and VD-2, `doc/design_review.rst`, section
  10). The forward passes only writes that the vector takes.
- **DISTANCES**, a read-only ring register at address 23 (0x7B697), gives
  the engine's distances, so that the host loads only programs compiled
  for them (`doc/interface.rst`, section 4.3).
- **Model and cases.** The reference model and compiler run at the new
  distance, the case files were generated again, and release 1.5's case
  files stay in `tests/cases/release15/` (generated by `python3
  model/cases.py --timing release15`). The 19 of the 43 that issue no
  vector read 7 or 8 cycles after a write run unchanged on the new RTL
  (`make bench-compatible`, run 048); the RTL and the model agree on the
  other 24.
- **Testbench.** The three reset runs read and write DISTANCES at both
  levels; cases `vector_forward`, `ignored_forward`, `product_bits` and
  `injection_waits` join the arith run; the hand-timed generators take
  their offsets from the model's timing (VD-3). Faulty copies of the
  forward without the write filter and a cycle early fail the arith run.
- **Layout.** The scan chains are ordered again after the clock tree, with
  each clock leaf's flops together (run 050), which takes the hold buffers
  from 1,496 to 1,111 at unchanged margins. The ECO stage reads the
  constraints again on the extracted block, so that port hold is repaired
  as the sign-off measures it. Global placement moves the lane banks into
  the order in which it stacks the lanes.

| Figure | Release 1.5 (run 044) | Release 1.6 (run 051) |
|---|---|---|
| Worst quiet step, worst event step | 262, 1,032 cycles | 238, 952 cycles |
| Setup at SS, 960 MHz / 1.05 GHz | +116.9 / +27.6 ps | +118.1 ps / +28.8 ps |
| Hold at FF | +12.7 ps | +13.1 ps |
| Hold buffers | 1,496 | 1,111 |
| Cells after synthesis | 96,516 | 96,511 |
| Routed wire length | goal at most 850,000 um | **869,128 um, missed** | same layout | sign-off 052 |
| Power at 960 MHz / 1.05 GHz (estimate) | 45.5 / 48.3 mW | 45.3 mW / 48.1 mW |
| Leakage at SS (estimate) | goal at most 3.4 mW | 2.11 mW | same layout | `make leakage-record` (run 052) |
| Lanes to banks | 27.4, 20.3, 11.6 um | 18.4, 21.7, 32.9 um |
| Sign-off draw, seeds 2, 3, 4 | 30, 27, 26, 27 of 30 | 29, 27, 27, 27 of 30 (run 049) |
| Lines, branches reached | 99.7%, 99.6% | 99.7%, 99.6% |

Verdicts:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `ed34bcc`
  (run 051, 122 minutes): `nsv` SIGNOFF OPEN, 28 checks passed and the
  goals open on the routed wire length alone (872,812 um against 850,000);
  `nsv1050` SIGNOFF OPEN, 28 checks passed and the goals open on the same
  goal alone. The project's own checks passed 7 of 8; the floorplan check
  found bank 1 nearer the working vector than lane 1's registers, which the
  final commit's bank column answers (below).

Release 1.6's final commit (`037564b`) differs from its figures commit in
one floorplan setting.
Run 051's own floorplan check found bank 1 nearer the working vector than
lane 1's registers, which CI holds too, so the bank column now takes the
lower 60% of the core height instead of 92% (commit `3c3c1c8`). That layout
was built through the flow and judged by the floorplan check (pass), the
lane distance (22.7, 15.9 and 38.1 um) and the sign-off's timing group at
both levels (setup at SS +113.7 ps at 960 MHz and +24.4 ps at 1.05 GHz, hold at FF +11.5 ps, every slack item passing); its routed wire is 880,536 um. Its whole
sign-off was not run, and neither were the release runs (`signoff run
--release`) of release 1.6, for lack of time.

To rebuild a release, make a worktree at its commit and run its `make
signoff` (or `make final handoff` for the layout and views alone). At the
commits of releases 1.4 to 1.6.1 before `f089742`, make the build folder
first (`mkdir build`): their `disk-space` rule measures it before anything
makes it, and stops `make signoff` on a checkout that has none.

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.1 | `21bc3ec` | release 1.1 |
| 1.2 | `02dc499` | release 1.1, then the ECO of release 1.2 on it |
| 1.3 | `51990d8` | release 1.3 |
| 1.4 | `849464d` | release 1.4, signed off at both grades |
| 1.5 | `1b601a1` | release 1.4's layout, with release 1.5's testbench |
| 1.6 | `ed34bcc` (figures), `037564b` | release 1.6 at both grades |
| 1.6.1 | `77be33e` (figures), this commit | release 1.6.1 at both grades |

## Release 1.5

Release 1.5 is the design and layout of release 1.4, with the RTL, the
netlists, the DEF and the hand-off views unchanged, and with its
verification completed (`doc/plan.rst`, section 16; `doc/testbench.rst`,
section 9). The testbench, the case files and the reference model are the
project's to extend again, and only the limits of the two levels are
locked. Every run and check of release 1.4 stays, and what was added stands
inside the twelve runs:

- **Both grades on the bench.** The 1.05 GHz level reads its own copy of
  the design description (`signoff/nsv1050.design.json`, written by `make
  grade-design` and checked in CI), so every bench and gate-level run of
  that level runs at 952 ps, and the ring and reset runs see both clock
  ratios.
- **Macro clocks.** The macro models check each SRAM clock pin against its
  enables, and the clock gate model checks that the test enable stays low
  in functional runs.
- **Resets** at their minimum lengths from power-up, and in every clk
  cycle of the core side of a ring handshake, alone and together.
- **Sticky bits.** Timed reads and CLEARs on each side of the set of the
  overrun bit and of the late bit, with faulty copies that set either bit a
  cycle early or late.
- **Collisions.** Ten rows added to the table of concurrent requests
  (`doc/interface.rst`, section 2.3), each covered by a run.
- **Coverage** of 40 of the 46 lines and 24 of the 27 branches that release
  1.4 left, with the reason for each of the rest.
- **Mutants.** Every survivor of the sign-off's draw and of the draws with
  seeds 2, 3 and 4 was written as a faulty copy (`tests/faults/bench/`).
  New checks catch 16 of the 31, equivalence proofs (`make proofs`) show
  that 11 change no output within the specified configuration, and 4 stay
  open: mutants 28 and control 108 of seed 2, mutant 11 and control 111 of
  seed 3, each a clock gate held open.
- **Budget figures** count only cases of at most eight elimination levels,
  the programs for which the specification gives the budgets.

No new test found a fault of the design, so no ECO was needed.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Bench runs passing, each level | 12 of 12 (1.05 GHz level at 960 MHz but the workload) | 12 of 12 at the level's own period |
| Case files | 31 | 43 |
| Lines, branches reached | 97.6%, 96.6% | 99.7%, 99.6% |
| Sign-off draw | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Seed 2, 3, 4 draws | 23, 23, 25 of 30 (all three fail) | 27, 26, 27 of 30; 17, 17, 18 of 20 (commit `1b601a1`) |
| RTL simulation, 12 runs at 960 MHz | 5.2 s | 12.4 s (run 044, loaded machine; limit 40 s) |

Verdicts:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `1b601a1`
  (run 044, 120 minutes): `nsv` SIGNOFF OPEN, 28 checks passed and the
  goals open on the two step budgets alone; `nsv1050` SIGNOFF OPEN, 28
  checks passed and the goals open on the same two budgets alone. The
  project's own checks passed 7 of 7.
- `signoff run signoff/nsv.toml --release` (run 045, on commit `556df88`,
  which adds the later cases, the depth rule of the step figures, the
  proofs and the records, same build, 64 minutes): SIGNOFF FAIL on the two
  open goals alone, 29 checks passed, the faults check catches all 10
  planted faults and the record check finds all 18 figures as recorded.
- `signoff run signoff/nsv1050.toml --release` (run 045, same commit and
  build, 54 minutes): SIGNOFF FAIL on the same two goals alone, 29 checks
  passed, faults 10 of 10 and record 18 of 18.

The GDS of run 044 holds the same records as that of release 1.4 (run 041)
but for the dates of the library and of its 297 cells, and KLayout finds
the two layouts identical. The synthesized and routed netlists and the
DEF files are equal byte for byte.

## Release 1.4

Release 1.4 is a speed grade of release 1.3: the same function, cycle
counts, outline, pins, pin order and layers, with the testbench locked
unchanged, laid out once and signed off at 960 MHz (`signoff/nsv.toml`)
and at 1.05 GHz (`signoff/nsv1050.toml`, with the locked limits of the
grade, period 0.9523 ns). One constraint set serves both: the period is the
variable `CLK_PERIOD_PS`, a mode variable of each configuration, and the
hand-off gives an SDC for each grade, mode and corner. At 1.05 GHz the
host sets STEP_LIMIT to 1,050 after every core reset. What changed
(`doc/plan.rst`, section 15; the analysis of release 1.3 at 952.3 ps in
`runs/038_speed_grade_analysis.rst`):

- **Synthesis and layout at 952.3 ps.** Synthesis at high effort, with
  buffer trees for nets to eight or more data pins, closes the
  reciprocal's digit loop, which failed by 55.9 ps in release 1.3's layout
  at the grade (runs 038 and 040).
- **Threshold swap.** The ECO stage swaps the cells of setup paths below
  30 ps at SS to SLVT, within 26% of the cells (156 cells in run 041).
- **Bank column** 52 um in from the east edge over the lower 92% of the
  core, where the new netlist gathers the lanes (run 040).
- **Power grid.** Each SRAM has M5 straps of its own and the schedule
  channel a strap pair at each end, which took the worst drop from 0.91%
  to 0.59% (run 039).
- **Hold** is repaired to 13.5 ps on the routed block.

| Figure | Release 1.3 (run 036) | 1.4 at 960 MHz (run 041) | 1.4 at 1.05 GHz (run 041) |
|---|---|---|---|
| Setup at SS, func / shift | +33.4 / +780.4 ps | +116.9 / +768.9 ps | +27.6 / +679.6 ps |
| Hold at FF, func / shift | +11.0 / +11.0 ps | +12.7 / +12.7 ps | +12.7 / +12.7 ps |
| Hold buffers | 1,264 | 1,496 | same layout |
| Power, workload at TT (estimate) | goal at most 48.0 / 53.0 mW | 45.5 mW | 48.3 mW | sign-off 052 |
| Leakage at SS (estimate) | goal at most 3.4 mW | 2.11 mW | same layout | `make leakage-record` (run 052) |
| IR drop VDD / VSS | 0.88% / 0.84% | 0.555% / 0.590% | 0.571% / 0.598% |
| SLVT share | 5.8% | 8.0% | same layout |
| Routed wire length | goal at most 850,000 um | **869,128 um, missed** | same layout | sign-off 052 |
| Cells after synthesis | 99,081 | 96,516 | same netlist |
| Lanes to banks | 39.9, 24.0, 17.8 um | 27.4, 20.3, 11.6 um | same layout |

Verdicts:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `849464d`
  (run 041, 114 minutes): `nsv` SIGNOFF OPEN, 28 checks passed and the
  goals open on the two step budgets alone; `nsv1050` SIGNOFF OPEN, 28
  checks passed and the goals open on the same two budgets alone. The
  project's own checks passed 7 of 7.
- `signoff run signoff/nsv1050.toml --release` (run 042, on commit
  `3e05374`, which adds the recorded figures and pictures, same build):
  SIGNOFF FAIL on the two open goals alone, 29 checks passed, the faults
  check catches all 10 planted faults and the record check finds all 18
  figures as run 041 recorded them. The release run of `signoff/nsv.toml`
  was not run for release 1.4; release 1.5 runs both on the same layout.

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
| Power, workload at TT (estimate) | goal at most 48.0 / 53.0 mW | 45.5 mW | 48.3 mW | sign-off 052 |
| SRAM macros, sequential, clock, combinational | 36.6, 18.4, 7.6, 2.7 mW | 17.1, 18.4, 7.2, 2.6 mW |
| Routed wire length | goal at most 850,000 um | **869,128 um, missed** | same layout | sign-off 052 |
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

Closed for release 1.4: the 1.05 GHz grade with its own sign-off level
and locked limits, one constraint set for both grades with the period as a
mode variable, the hand-off SDC set of each grade, the analysis of release
1.3 at 952.3 ps (run 038), the power grid at the SRAMs (run 039), the
closure at 952.3 ps with full scan (run 040), the threshold swap on the
routed block, every goal of both grades but the hold-buffer count, and the
review findings SG-1 to SG-4 and R4-1 to R4-7 as `doc/design_review.rst`,
sections 7 and 8, resolve them.

Closed for release 1.5: the bench and gate-level runs of the 1.05 GHz
level at its own period (R4-6), the macro clock and test enable checks,
which catch mutant 4, the resets at their minimum lengths in every clk
cycle of a ring handshake at both clock ratios, the early set of the
sticky overrun bit, the CLEAR of the late bit in F + 1 and the late and
overrun bits set a cycle early or late (each a faulty copy that fails),
the collision table of the interface specification with its cover, the
coverage of every line and branch that release 1.4 left or its reason, and
27 of the 31 survivors of four mutant draws, caught or proved
(`doc/testbench.rst`, section 9; run 043).

Closed for release 1.6.1: the three defects of the ring read hold, the
DIODE_STATE view and the end of an empty solve section, each with a bench
check seen failing on its faulty copy (`doc/testbench.rst`, section 10),
the two corrections and twelve additions to the interface, programming
model and integration notes, the reference model's start of an empty solve
section after an empty elimination, and the whole sign-off of a new layout
at both grades (run 052), and `make signoff` from a checkout with no
build folder (run 053).

Closed for release 1.6: the vector distance of 7 and both step budgets
(238 and 952 cycles at both levels), the FMA split and the vector forward
with their stage slack at both periods (run 047), the DISTANCES register,
the compatibility list and run of release 1.5's programs (run 048), the
four mutant draws on the new testbench and every faulty copy at both
periods (run 049, R5-2 and R5-3), the tool table's row for `make proofs`
(R5-1), the hold-buffer goal by the chain order after the clock tree (run
050), and the review findings VD-1 to VD-4 (`doc/design_review.rst`,
sections 9 and 10).

Open:
- Release 1.6.1: the routed wire length of 869,128 um (run 052) misses
  the goal of 850,000 um (`signoff/pending`). In release 1.6 the nets of
  the repair's buffers and the vector and event units' nets grew, though
  those units' RTL did not change, and a denser placement target made it
  worse (898,305 um); the cause was not found. The reciprocal's digit loop
  keeps +5.5 ps at 1.05 GHz against a goal of +5 ps, and the flat timing
  of the hand-off netlist in OpenROAD's timer (`make check-handoff`, which
  prints that slack and does not judge it) reads -0.6 ps on the same loop
  at 1.05 GHz, SS (run 053; the build equals run 052's). Mutant 33 of the seed-4 draw (a word that
  does not wait for injection 0 or 1 in one lane) is neither caught nor
  proved, since the testbench sends the first source beat without a gap.
  The seed 2 to 4 draws were not repeated on the release 1.6 or 1.6.1
  testbench. The lint script of the control units
  (`tests/unit/nsv_lint.sh`, outside CI) fails with Verilator 5.046 on
  release 1.6's RTL and on this release's alike (TIMESCALEMOD on every
  control unit, SYNCASYNCNET on the schedule RAM wrapper's enable); the
  mends add no warning, and the warnings were not followed up.
  The case port_edges looks up rep[24], which the programming model now
  leaves to the design (`doc/testbench.rst`, section 9.6).
- Release 1.5: four survivors of the mutant draws are neither caught nor
  proved, mutants 28 and control 108 of seed 2 (one change), mutant 11 and
  control 111 of seed 3. Each holds a clock gate open over registers that
  load without an enable of their own, and a proof needs invariants over
  the unit's reachable states; the attempt on control 111 was undecided
  after 1,200 s. A synchronizer of one stage is not caught, since RTL
  simulation has no metastability. Three collisions are covered but not
  timed (a CLEAR of `load_error` or `source_short` in the cycle of its set,
  a configuration write as a load request is seen, a count read with the
  source packet open at T). The skid buffers of the stream inputs and one
  arm of the peel cannot be reached (`doc/testbench.rst`, section 9.6).
- Release 1.4: each lane's index-table flops stand in the southwest by
  the load port, 59, 78 and 91 um from their lanes' entry registers in run
  051 (not measured in run 052). The IR goals were set for about 48 mW an engine; the
  record derives each rail's bound from the measured power instead (R4-2).
  The reciprocal's loop is the only class below +30 ps at 1.05 GHz
  (+5.5 ps in run 052, +28.8 ps in run 051, +27.6 ps in release 1.5).
- Release 1.3: the clock gates of the working vector's regions (run 034, 8.2 mW more) were
  not kept, since they pushed the hold buffers to 1,445. The power figure
  is an estimate on the locked workload, which never reads the upper
  schedule RAM; no full-size case was measured (PR-9). The sign-off gives
  no IR figure by rail, so the goal bounds the worst rail and the record
  compares each rail by hand (PR-7).
- The cell count is about twice the planned 50,000 (`doc/plan.rst`,
  section 10).
- The longest program (ground_ends, 23 levels) fills 492 of the 511
  schedule words, conducting 482.
- The clock report (`scripts/clock_report.tcl`) is a report of skew and
  insertion delay with no limit of its own, and is not a check.
- Release 1.2: the list of units that the ECO's netlist comparison treats
  as patched (`ECO_UNITS` in the Makefile) is kept by hand. The stage's
  retry of a detailed route that stops on a pin without access has never
  run. The sign-off's DRC deck reads a sample of 66 of the die's 330
  windows in every run, so the ECO's cells are not all under the deck.

## Using it

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, ImageMagick and Python 3 with NumPy. The test
command is

    make ci

which runs the model's physics check and case replay, the unit benches,
the flow through the clock tree with the floorplan and pin-table checks
and `signoff --early` of both levels side by side, the function sign-off on
the placed DEF (`signoff run signoff/nsv.toml -D layout=10_detail_place
--only lock,design,bench,coverage,mutants,placement`), the fanout check,
the scan shift through every chain, the four-state reset check and the
equivalence check, and ends with a line `N passed, N failed` (20 minutes on a clean clone of `77be33e` with an empty HOME: 8 passed, 0 failed). The
function sign-off also checks that `signoff/nsv1050.design.json` is the
copy that `make grade-design` writes, and runs the bench of the 1.05 GHz
level. The
goals need the routed block's figures and are judged by the whole
sign-off. `make signoff` makes the build folder if the checkout has none,
checks the free disk space under it and under `/var/tmp`, rebuilds every stage
to GDS and the hand-off views from empty build folders, and runs the whole
sign-off of both levels and the project's own checks, the compatibility
run of release 1.5's case files among them (137 minutes in run 052,
with 4 cores for the sign-off command); `make proofs` runs the
equivalence proofs of the mutant survivors and their harmful variants
(about 10 minutes); `tests/faults/bench/run_fault.sh PATCH RUN` runs the
bench on a copy of the RTL with one fault patched in; `make handoff` writes the GDS,
LEF, Liberty at SS and FF, netlist, SPEF and an SDC for each grade, mode
and corner, and `make check-handoff`
holds the two Liberty views against each other, reads each back at a top
level, times the netlist flat with each corner's SPEF and each mode's SDC
and prints the port table at each grade. `make timing-classes` gives the
setup endpoints by path class at a grade's period. `make clone-record`, `make picture-units` and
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
- [doc/testbench.rst](doc/testbench.rst): case files, runs, checks, the
  collision table, coverage and the answers to the mutant survivors.
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  cover.
- [doc/integration.rst](doc/integration.rst): integration notes (outline,
  pins, keep-out, clocks and port budgets, resets, ring, scan, power and the
  hand-off views).
- [doc/clones.rst](doc/clones.rst): the clone record, generated from the
  routed block.
- [runs/](runs/): the run table and a record of each run that decided
  something.
