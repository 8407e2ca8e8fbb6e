.. ============================================================================
.. 021_review_cases_signoff.rst : review cases fixed, whole sign-off OPEN
.. ============================================================================

Run 021: review cases, final RTL and whole sign-off
===================================================

1 Changes
---------

The third review (Logone-NSV Solver Engine: Design Review, section 3) gave
the cases below, each with a test first and then a fix.

- Injection waits. A rule check in the model refused the workload and
  rectifier programs, because a word that reads INJ sat between a timed
  write and its read. With 10 idle cycles before source beats 1 to 4,
  workload event step 0 gave W[0] = 199.7507 for 199.2531 in the model, and
  the bench failed the same steps (beat 0 ``4347c02b`` for ``434740ce``).
  The compiler now keeps every timed pair closed across a word that reads
  INJ, and the model refuses a schedule that breaks the rule. sep7 and sep8
  already kept it.
- ``EVENT_SOLVE`` outside the solve section now runs the whole solve section
  (sequencer). At 0, the earlier sequencer ran the elimination words as the
  solve (node 0 at 879.75 for 39.9 in the event_solve case).
- 32 devices and 32 outputs. The cases sep7_devices and sep8_devices took
  291 and 1,112 cycles on the frozen event unit, as the model. The event
  unit now joins two devices a map update cycle, writes the +0 currents by a
  slot mask and reads both voltages of an open diode in one cycle: 260 and
  1,017 cycles. Four devices a cycle missed the clock by 570 ps in
  synthesis. Both budgets stay missed at that size and are listed open.
- Node-table gap. The host keeps 60 cycles between the last node-table beat
  and the next gate beat (Interface, section 2.4); the model counts a
  shorter gap, and the bench fails on any cycle difference from the model.
- Reset state. Not reproduced; the model now refuses a read of W, BR, XR,
  XC, a partial sum or R before a write after a core reset or a load.
- Scan chains follow the clock gates (run 020), and the hand-off abstract
  leaves the keep-out open on the implant layers and M1 to M4.

The event unit's new logic added 2.8% of cell area, which took the starting
utilization of the outline first fixed at 214.974 x 143.370 um to 55.5%,
beyond the floorplan check's one point::

    utilization                  55.5 %

That run was stopped, the outline was derived again at 54% from the
synthesis of the final RTL (217.836 x 145.260 um, 31,643 um2) and the die
area goal of 30,900 um2 was listed open.

2 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``16710b4`` into empty build folders under /var/cache, 4 cores for the
sign-off command. It took 52 minutes. The figures were written to
``runs/signoff.csv`` by that run, so its record check reads N/A::

    OPEN  goals        1 of 4 items passed, 0 s
            fail bench_max_quiet_step_cycles: 260 (at most 240) [open: ...]
            fail bench_max_event_step_cycles: 1017 (at most 960) [open: ...]
            fail die_area_um2: 31643 (at most 30900) [open: ...]
    PASS  faults       2 of 2 items passed, 8 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

Every other check passed: slack, gatesim, equivalence, DRC (0 beyond 48,046
stock markers), LVS with the SRAMs as black boxes, IR drop, mutants and
coverage. The project's checks passed: floorplan (54.0% at the floorplan,
60.5% placed, 522 rows), fanout (23 at most, SLVT 5.3%), four-state reset,
hand-off (fast at most 0.69 of slow, flat setup +31.6 ps at SS and hold
+8.6 ps at FF) and the scan shift through 32 chains (longest 586).

.. table:: Figures before and after

   ===================================== ==================  ==================
   Figure                                Run 018 (48cc249)   Run 021 (16710b4)
   ===================================== ==================  ==================
   Setup slack (func, SS)                +37.7 ps            +38.0 ps
   Hold slack (FF)                       +9.6 ps             +8.5 ps
   Longest quiet step, separator cases   235 (sep7)          232 (sep7)
   Longest event step, separator cases   955 (sep8)          947 (sep8)
   Steps at 32 devices and 32 outputs    not measured        260 and 1,017
   Lane latency                          11                  11
   Cells after synthesis                 93,482              97,084
   Cell area                             15,229 um2          15,578 um2
   Die                                   214.97 x 143.37 um  217.84 x 145.26 um
   Wire length                           803,450 um          818,874 um
   Power, workload                       59.8 mW             59.4 mW
   Static IR drop                        1.78%               2.23%
   Mutants, all and control              29/30, 19/20        29/30, 17/20
   Coverage, lines and branches          97.2%, 96.2%        97.3%, 96.3%
   ===================================== ==================  ==================

Power and every SRAM-path figure rest on the typical-only SRAM views and are
estimates.

3 Not run or open
-----------------

The three goals above stand open in the sign-off's pending list. Two new
mutant survivors (93 in the event unit, 109 in the load port) have no better
test yet (Testbench, section 7). The release run is run 022.
