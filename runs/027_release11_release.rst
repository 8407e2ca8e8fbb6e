.. ============================================================================
.. 027_release11_release.rst : release run of release 1.1, verdict FAIL
.. ============================================================================

Run 027: release sign-off of release 1.1
========================================

1 Run
-----

``signoff run signoff/nsv.toml --release`` on the clean checkout and build
of run 026, at commit ``98324a0``, which adds only the figures, pictures and
clone record of run 026 and its testbench results to ``069866c``. 26
minutes. A release run applies every check with the release bars, so an
open item fails, and plants the faults marked for a release.

2 Result
--------

The verdict is SIGNOFF FAIL, on the goals alone. Every check of the layout,
timing, function and record passed, and the faults check caught all 9 of
its faults, the hand-off fault that run 022 had left unplanted among them::

    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    PASS  faults       9 of 9 items passed, 261 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The faults check noted that the project's copies lacked 56 built files of
over 1 MB, since the project with its build is over 3 GB. Each fault lists
the files that it needs, and all nine were planted and caught.

3 Figures
---------

The figures equal those of run 026 (record 18 of 18): setup +34.5 ps (func,
SS), hold +4.9 ps (FF), 98,834 cells, die 31,643 um2, IR drop 2.27%, power
65.5 mW (estimate). The goals that stay open are the quiet and event step
budgets at 32 devices and 32 outputs, 262 and 1,032 cycles on conducting.
