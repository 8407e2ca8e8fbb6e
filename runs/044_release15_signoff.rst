.. ============================================================================
.. 044_release15_signoff.rst : whole sign-off of release 1.5
.. ============================================================================

Run 044: whole sign-off of release 1.5
======================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit ``1b601a1`` into empty build folders. It built the design once, from
synthesis to the GDS and the hand-off views, ran the whole sign-off of
``signoff/nsv.toml`` (960 MHz) and ``signoff/nsv1050.toml`` (1.05 GHz) on
that build, and then the project's own checks. It took 120 minutes, with
the mutant draws of run 043 and a CI run on the same machine for part of
that time. The testbench holds every check of release 1.5 but the cases
elim_marks, ignored_writes, elim_branches and floating_chain and the depth
rule of the step figures, which later commits add and the release run 045
judges. The 1.05 GHz level runs every bench and gate-level run at
952 ps.

2 Result
--------

.. table:: Verdicts of run 044

   ===================  ================================================================
   Run                  Verdict
   ===================  ================================================================
   ``nsv`` (960 MHz)    SIGNOFF OPEN: 28 passed, goals open on the two step budgets alone
   ``nsv1050``          SIGNOFF OPEN: 28 passed, goals open on the two step budgets alone
   Own checks           7 of 7 passed: floorplan, pins, lane distance, fanout, reset,
                        hand-off, scan shift
   ===================  ================================================================

The last lines of the two sign-offs and of the run were::

    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN nsv1050 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    9 passed, 0 failed

The function checks of both levels passed on the new testbench::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 98 (control): rtl/nsv_stream_out.sv:157: bit 4 of the value after ...

3 Figures
---------

The layout figures equal those of run 041 at both levels. The function
figures are the new testbench's.

.. table:: Figures of run 044 against run 041

   ============================  =====================  =====================
   Figure                        Run 041 (1.4)          Run 044 (1.5)
   ============================  =====================  =====================
   Setup at SS, func, 960 MHz    +116.9 ps              +116.9 ps
   Setup at SS, func, 1.05 GHz   +27.6 ps               +27.6 ps
   Setup at SS, shift            +768.9 / +679.6 ps     +768.9 / +679.6 ps
   Hold at FF                    +12.7 ps               +12.7 ps
   Power, workload (estimate)    45.5 / 48.3 mW         45.5 / 48.3 mW
   IR drop, worse rail           0.590% / 0.598%        0.590% / 0.598%
   Routed wire length            787,006 um             787,006 um
   Cells after synthesis         96,516                 96,516
   Lines, branches               97.6%, 96.6%           99.7%, 99.6%
   Sign-off draw                 29 of 30, 19 of 20     30 of 30, 19 of 20
   RTL simulation, 12 runs       5.2 s (nsv)            12.4 s (nsv), 12.9 s
                                                        (nsv1050)
   Longest quiet, event step     262, 1,032 cycles      262, 2,116 cycles
   ============================  =====================  =====================

The figures recorded in ``runs/signoff.csv`` are unchanged. The
synthesized netlist, the placed and final DEF and the final netlist are
equal byte for byte to those of run 041. The GDS differs only in the dates
of its library record and of its 297 cell records: every other GDS record
is equal, and KLayout's comparison finds the two layouts identical. The
placed and routed pictures of this build differ from the committed ones
only in their file data, so the committed pictures stay.

4 The longest event step
------------------------

The figure of the longest event step rose from 1,032 to 2,116 cycles: the
folds run counted step 5 of ground_ends, a case added for the seed-3 and
seed-4 survivors, whose program is 23 elimination levels deep. The step
took exactly the model's count. The specification bounds the steps of
programs of at most eight levels, so the goal compared a step that its
budget does not cover. The case files now give the elimination depth of
their programs, and the bench counts toward the budgets only steps of cases
of at most eight levels (commit ``b82f8aa``). On that bench both levels
give 262 and 1,032 cycles again. The goal was open in either case, and the
pending rows stand with release 1.4's figures.
