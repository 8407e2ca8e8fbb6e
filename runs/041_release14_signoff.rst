.. ============================================================================
.. 041_release14_signoff.rst : whole sign-off of release 1.4
.. ============================================================================

Run 041: whole sign-off of release 1.4
======================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit ``849464d`` into empty build folders. It built release 1.4 once,
from synthesis to the GDS and the hand-off views, ran the whole sign-off of
``signoff/nsv.toml`` (960 MHz) and of ``signoff/nsv1050.toml`` (1.05 GHz)
on that one build, and then the project's own checks. It started at 19:56
and ended at 21:50 (114 minutes). The records below were made from the
same build with ``make hold-record``, ``make leakage-record``, ``make
power-record``, ``make wire-record``, ``make timing-classes`` (at 952.3 ps,
endpoints below +30 and +150 ps) and ``make picture-units``, on the
sign-off's extracted parasitics.

2 Result
--------

.. table:: Verdicts of run 041

   ===================  ================================================================
   Run                  Verdict
   ===================  ================================================================
   ``nsv`` (960 MHz)    SIGNOFF OPEN: 28 passed, goals open on the two step budgets alone
   ``nsv1050``          SIGNOFF OPEN: 28 passed, goals open on the two step budgets alone
   Own checks           7 of 7 passed: floorplan, pins, lane distance, fanout, reset, hand-off, scan shift
   ===================  ================================================================

At both grades the goals check passes 10 of 12 goals and fails the quiet
and event step budgets (262 and 1,032 cycles against 240 and 960), which
stand in ``signoff/pending``::

    OPEN  goals        10 of 12 items passed, 0 s
    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN nsv1050 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

3 Release 1.4 against release 1.3
---------------------------------

The table gives every figure of the release's targets, release 1.3 from
sign-off run 036 and release 1.4 from this run.

.. table:: Targets of release 1.4, before and after

   =========================  ====================  ====================  ====================  ===================
   Figure                     Release 1.3 (036)     1.4 at 960 MHz        1.4 at 1.05 GHz       Goal (960 / 1050)
   =========================  ====================  ====================  ====================  ===================
   Setup at SS, func          +33.4 ps              +116.9 ps             +27.6 ps              +30 / +5 ps
   Setup at SS, shift         +780.4 ps             +768.9 ps             +679.6 ps             +30 / +5 ps
   Hold at FF, func, shift    +11.0 ps              +12.7 ps              +12.7 ps              +10 ps
   Hold buffers               1,264                 1,496                 (same layout)         under 1,380, missed
   Power, workload at TT      45.3 mW               45.5 mW               48.3 mW               48.0 / 53.0 mW
   Leakage at SS              1.68 mW               1.88 mW               (same layout)         3.4 mW
   IR drop VDD / VSS          0.88% / 0.84%         0.555% / 0.590%       0.571% / 0.598%       0.84% / 0.73%
   SLVT share, fanout         5.8%, 24              8.0%, 21              (same layout)         28%, 24
   Routed wire length         790,834 um            787,006 um            (same layout)         850,000 um
   Cells after synthesis      99,081                96,516                (same netlist)        99,500
   Lanes to bank read pins    39.9, 24.0, 17.8 um   27.4, 20.3, 11.6 um   (same layout)         40 um
   Die, pins, order, layers   217.836 x 145.260 um  unchanged             (same layout)         ``make check-pins``
   =========================  ====================  ====================  ====================  ===================

The SLVT share of release 1.3 is 5.8% by the routed DEF of run 036 (run
038); the 7.1% quoted before was release 1.2's. The leakage at SS is 0.98
mW in the cells and 0.90 mW in the macros' typical views (estimate). The
threshold swap of the ECO stage moved 156 cells to SLVT, from 7.9% to
8.0%, with no change of the leakage that the stage's report resolves
(1.700 mW at SS on the layout's own extraction).

4 Slack by path class at 1.05 GHz
---------------------------------

Release 1.3's layout timed at 952.3 ps (run 038) against release 1.4's, by
``make timing-classes`` on each layout's sign-off parasitics:

.. table:: Worst setup slack at SS at 952.3 ps by path class

   ===================================  =====================  =====================
   Class                                Release 1.3 (run 038)  Release 1.4 (run 041)
   ===================================  =====================  =====================
   Reciprocal digit loop                -55.9 ps               +27.6 ps
   Event unit, node-map lookup          -51.1 ps               +40.7 ps (event unit)
   Event unit, adder stage 2            -28.1 ps               +33.4 ps
   FMA add 1, lanes 0 to 2              -36.6 ps               +36.1 ps
   FMA multiply 1, lanes 0 to 2         -33.4 ps               +41.0 ps
   Reciprocal rounding                  -25.5 ps               +40.3 ps
   Working vector ports                 +12.7 ps               +62.9 ps
   FMA align                            +14.6 ps               +51.1 ps
   Ports: load, solution, gate, source  +40.6 to +43.6 ps      +70.5 to +103.1 ps
   Schedule-field broadcasts            +64.0 ps               +85.4 ps
   Index tables                         +85.3 ps               +108.8 ps
   SRAM clock-gate enables, SRAM paths  +102.5 ps and more     above +150 ps
   Pivot broadcast                      +240.0 ps              above +150 ps
   ===================================  =====================  =====================

Only the reciprocal's loop lies below +30 ps. Its worst path has 34 cells,
33 of them SLVT, with 864.0 ps of cell delay and 5.8 ps of wire. Every
class that run 038 found above +150 ps stays above it, so the SRAM read
and write paths and the SRAM clock-gate enables (PR-1, PR-2) keep more
than 150 ps at the grade (estimates).

.. table:: SLVT share of the placed cells by unit (run 041)

   ====================  ======  =====  ====  ====  ====
   Unit                  Cells   R      L     SL    SL %
   ====================  ======  =====  ====  ====  ====
   u_event               24765   19742  2898  2125  8.6
   u_vector              22264   21203  542   519   2.3
   u_lane0 to u_lane2    43870   37492  4334  2044  4.7
   u_reciprocal          2243    1147   312   784   35.0
   Scan enable and hops  3411    308    702   2401  70.4
   All placed cells      107102               8576  8.0
   ====================  ======  =====  ====  ====  ====

5 Hold by path class
--------------------

``make hold-record`` on the routed DEF and the sign-off's FF parasitics:

.. table:: Hold buffers by path class

   ================  =====================  =====================
   Class             Release 1.3 (run 036)  Release 1.4 (run 041)
   ================  =====================  =====================
   Scan hop          355                    547
   SRAM input        254                    283
   Port              622                    630
   Other functional  33                     36
   All               1,264                  1,496
   ================  =====================  =====================

The worst hold slack is +12.7 ps, on a scan hop of lane 1's multiplier.
The buffer goal of fewer than 1,380 is missed. Three margins were tried on
the routed block: 12 ps left +9.6 ps at sign-off (run 040, step 2), 15 ps
took 1,455 buffers (step 12), and 13.5 ps took 1,188 on the layout with
plain digit flops (step 13) but 1,496 on this one. Against release 1.3 the
scan hops take 192 more, 449 of the 547 on hops between leaves of one
clock gate. The goal is listed open.

6 IR drop and the chip's share
------------------------------

.. table:: Static IR drop by rail at TT (run 041, estimate)

   ======  ==================  ==================  ========================================
   Rail    960 MHz             1.05 GHz            Worst point
   ======  ==================  ==================  ========================================
   VDD     0.555% (3.88 mV)    0.571% (4.00 mV)    lane 0's bank
   VSS     0.590% (4.13 mV)    0.598% (4.18 mV)    the solution store
   ======  ==================  ==================  ========================================

Release 1.3's notes give the chip 1.62% (VDD) and 1.66% (VSS) at 45.3 mW
an engine. Scaled to the measured power, the chip's share is 1.63% (VDD) and 1.67% (VSS)
at 960 MHz and 1.73% and 1.77% at 1.05 GHz, which leaves the block 0.87% and 0.83%
and 0.77% and 0.73%, and the sums are 2.18% and 2.26% and 2.30% and 2.37%, within 2.5%.

7 Not checked
-------------

The release run of ``signoff/nsv1050.toml`` is run 042; that of
``signoff/nsv.toml`` was not run for release 1.4. The testbench runs other than the workload were run at
the 960 MHz clock only, at both levels (R4-6). No fault coverage of the
scan chains was computed. The DRC deck reads 66 of the die's 330 windows.
Power, leakage, IR drop and every SRAM-path figure rest on typical-only
SRAM views and are estimates.
