.. ============================================================================
.. 036_release13_signoff.rst : whole sign-off of release 1.3
.. ============================================================================

Run 036: whole sign-off of release 1.3
======================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``51990d8``, into empty build folders, 4 cores for the sign-off command,
62 minutes, alongside a CI run on the same machine. It built release 1.3
to GDS and its hand-off views, ran the whole sign-off and the project's own
checks. Later commits change only the CI list (``a69afd7``), a leakage
record script, documents and records.

2 Result
--------

Every check passed or had nothing to judge, the goals failed only on the
two step budgets that stand in the pending list, and every goal of release
1.3 passed. The faults check could not copy the project, because the disk
was full of older build folders, and ended in error, so the verdict
printed was SIGNOFF FAIL::

    PASS  slack        36 of 36 items passed, 1035 s
    PASS  electrical   19 of 19 items passed, 1028 s
    PASS  power        4 of 4 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1965 s
    PASS  drc          3 of 3 items passed, 2984 s
    PASS  mutants      2 of 2 items passed, 3181 s
    OPEN  goals        10 of 12 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    ERROR faults       0 of 2 items passed, 5 s
            error unreset_next_valid: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL nsv (not signed off): 27 passed; failed: faults; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Once the old folders were removed, ``signoff run signoff/nsv.toml --only
faults`` on the same build passed::

    PASS  faults       2 of 2 items passed, 6 s
            note: 8 faults are planted only at a release

A whole run with the faults passing in it was not repeated; the release
run 037 plants all ten. The project's own checks passed, 7 of 7
(check-floorplan, check-pins, lane-distance, check-fanout, reset-xcheck,
check-handoff and scan-shift, each with its planted faults).

3 Release 1.3 against release 1.2
---------------------------------

.. table:: Goals of release 1.3 and the figures around them

   ===================================  ======================  ======================  ===============
   Figure                               Release 1.2 (run 028)   Release 1.3 (run 036)   Goal
   ===================================  ======================  ======================  ===============
   Power, workload at TT (estimate)     65.35 mW                45.29 mW                at most 59.0
   SRAM macros                          36.64 mW                17.08 mW
   Sequential cells                     18.44 mW                18.40 mW
   Clock network                        7.58 mW                 7.24 mW
   Combinational cells                  2.69 mW                 2.57 mW
   Leakage at TT (in the total)         1.04 mW                 1.02 mW
   Routed wire length                   931,796 um              790,834 um              at most 850,000
   Setup, func SS / shift SS            +31.9 / +772.3 ps       +33.4 / +780.4 ps       at least +30
   Hold, func FF / shift FF             +8.2 / +8.2 ps          +11.0 / +11.0 ps        at least +10
   Hold buffers after the last repair   1,428                   1,264                   fewer than 1,380
   Cells after synthesis                99,220                  99,081                  at most 99,500
   Lanes to banks (0, 1, 2)             118.1, 102.8, 49.5 um   39.9, 24.0, 17.8 um     at most 40 each
   IR drop VDD / VSS                    1.77% / 2.25%           0.88% / 0.84%           no higher
   Die, pins, order, layers             217.836 x 145.260 um    unchanged               unchanged
   Clock skew, insertion (clk, SS)      38.6 ps, 230 ps         24.2 ps, 241 ps
   Port skew (clk, SS)                  17.9 ps                 10.8 ps
   Mutants, all / control               30 of 30, 19 of 20      29 of 30, 19 of 20
   Coverage, lines / branches           97.6% / 96.6%           97.6% / 96.6%
   Longest scan chain                   680                     595
   ===================================  ======================  ======================  ===============

The worst IR point is lane 0's bank in both, at (66.0, 91.7) um in release
1.2 and at (165.5, 102.5) um in release 1.3. The sign-off gives one IR
figure, the worst rail, so each rail above is read from its items. Power
and IR rest on typical-only SRAM views and are estimates. Hold buffers are
the cells of the hold repair's name in the routed DEF.

4 Findings
----------

- **Mutant 4 survives**: the test enable of the node table's clock gate
  stuck at 1 (``rtl/nsv_clock_gate.sv``, instance
  ``u_event.u_node_table.u_clock_gate``). It keeps the macro clock running
  and changes only power, so no bench run can see it. The draw still
  passes (29 of 30, at least 26). It stays a listed weakness, since the
  bench is locked for the release.
- **Worst setup** is the reciprocal's digit loop (+33.4 ps), as in release
  1.2. The slack of the SRAM gates' enables was not read apart (PR-2); the
  setup goal covers them with every other path.
- **Faults** ended in error on a full disk, and passed alone on the same
  build.

5 Hold by path class
--------------------

``make hold-record`` with run 036's FF parasitics, against release 1.2's
record of run 030 (buffers, worst slack at FF):

.. table:: Hold buffers by path class, release 1.2 against release 1.3

   ================  ===================  ===================
   Path class        Release 1.2 (030)    Release 1.3 (036)
   ================  ===================  ===================
   Scan hop          232, +8.2 ps         355, +11.4 ps
   SRAM input        456, +14.8 ps        254, +14.0 ps
   Port              701, +9.9 ps         622, +11.0 ps
   Other functional  39, +9.3 ps          33, +14.1 ps
   All               1,428                1,264
   ================  ===================  ===================

The macro clocks arrive 23 to 37 ps after the registers that launch into
them (capture 154.7 to 167.9 ps against launch 131 ps at FF), one gate
delay behind the leaves: the gates stand at the leaves' level but add
their own delay (PR-1). The SRAM class still fell by 202 buffers. Scan
hops within one clock gate's branch took 331 of the 355 scan buffers, and
hops on one leaf buffer 24.

The routed and placed pictures, the unit picture and the hold record were
taken from this build.
