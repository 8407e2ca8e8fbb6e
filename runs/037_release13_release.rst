.. ============================================================================
.. 037_release13_release.rst : release sign-off of release 1.3
.. ============================================================================

Run 037: release sign-off of release 1.3
========================================

1 Run
-----

``signoff run signoff/nsv.toml --release`` on the build of run 036, in the
clean checkout moved to commit ``14d715f``, which adds only the figures
that run 036 recorded and its placed and routed pictures. 4 cores, 32
minutes.

2 Result
--------

SIGNOFF FAIL on the two open goals alone. Every other check passed, the
faults check planted all ten faults (the eight planted at a release among
them) and caught each, and the record check found all 18 figures equal to
those that run 036 recorded::

    FAIL  goals        10 of 12 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    PASS  faults       10 of 10 items passed, 284 s
            note: the project is over 3 GB, so its copies lack 57 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The two goals stand in the pending list with release 1.2's figures, which
release 1.3 repeats exactly (262 and 1,032 cycles on conducting). The
faults check of run 036, which had ended in error on a full disk, thus
passed in full on the same build.

The sign-off refuses ``--record`` together with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your
own"), so the figures of release 1.3 are those that run 036 wrote, and the
release run compares with them.
