.. ============================================================================
.. 045_release15_release.rst : release sign-off of release 1.5
.. ============================================================================

Run 045: release sign-off of release 1.5
========================================

1 Run
-----

``signoff run -j 4 signoff/nsv.toml --release`` and then ``signoff run -j 4
signoff/nsv1050.toml --release``, each into its own folder, on the build of
run 044, in the clean checkout moved to commit ``556df88``. That commit adds
to the commit of run 044 the cases elim_marks, ignored_writes,
elim_branches and floating_chain, the depth field of the case records with
the bench's rule for the step figures, the proofs and the documents and
records. No design or layout file changed, and no stage of the build was
redone. The run of ``nsv`` took 64 minutes.

2 Result at 960 MHz
-------------------

SIGNOFF FAIL on the two open goals alone. Every other check passed, the
faults check planted all ten faults and caught each, and the record check
found all 18 figures equal to those recorded::

    PASS  gatesim      24 of 24 items passed, 2605 s
    PASS  mutants      2 of 2 items passed, 3010 s
            note: survivor 98 (control): rtl/nsv_stream_out.sv:157: bit 4 of the value after ...
    FAIL  goals        10 of 12 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    PASS  faults       10 of 10 items passed, 563 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

On the final testbench the longest counted steps are again 262 and 1,032
cycles, the figures of release 1.4, since the cases deeper than eight
elimination levels are compared but not counted. Coverage is 99.7% of the
lines and 99.6% of the branches, the sign-off's draw catches 30 of 30 and
19 of 20, and the twelve runs took 11.4 s of RTL simulation.

3 Result at 1.05 GHz
--------------------

SIGNOFF FAIL on the same two goals alone, in 54 minutes. Every other check
passed, with every bench and gate-level run at 952 ps::

    PASS  gatesim      24 of 24 items passed, 2430 s
    PASS  mutants      2 of 2 items passed, 2763 s
    FAIL  goals        10 of 12 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    PASS  faults       10 of 10 items passed, 505 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv1050 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Setup at SS in functional mode is +27.6 ps, as in run 044, and the twelve
runs took 9.3 s of RTL simulation.

4 Not checked
-------------

The release runs judge the build of run 044, so the later testbench
commits were judged by these runs and not by a whole ``make signoff``. The
two goals stand in the pending list with release 1.4's figures, which
release 1.5 repeats exactly. The block is not signed off.
