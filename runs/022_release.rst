.. ============================================================================
.. 022_release.rst : release run of the final commit, verdict FAIL
.. ============================================================================

Run 022: release sign-off
=========================

1 Run
-----

``signoff run signoff/nsv.toml --release`` on the clean checkout and build
of run 021, at commit ``e5bcd9e``, which adds only the figures recorded by
run 021 and its pictures to ``16710b4``. 4 cores, 60 minutes. A release run
applies every check with the release bars, so an open item fails, and
plants the faults marked for a release.

2 Result
--------

The verdict is SIGNOFF FAIL. Every check of the layout, timing, function
and record passed. The goals failed on the three open items of the pending
list, as a release run must, and the faults check caught 8 of its 9
faults::

    FAIL  goals        1 of 4 items passed, 0 s
    FAIL  faults       8 of 9 items passed, 789 s
            fail handoff_slow_as_fast: the command exited with 0 and did not print 'HANDOFF VIEWS FAIL'
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 28 passed; failed: goals, faults; not applicable: frozen, antenna, rebuilt, levels

The hand-off fault was not planted. The hand-off check now also needs the
SPEF and SDC views, which the fault listed neither among the files marked
old nor among those that the copy needs, so make remade both corners'
views from the database and the copied slow view was replaced by a true
fast one. The entry now marks every hand-off view old and needs all of
them. A faults-only run of a copy of the configuration that holds only that
entry, without its release flag, on the same build then caught it::

    PASS  faults       1 of 1 items passed, 369 s

A whole release run with the amended entry was not run.

3 Figures
---------

The figures equal those of run 021 (record 18 of 18): setup +38.0 ps (func,
SS), hold +8.5 ps (FF), 97,084 cells, die 31,643 um2, IR drop 2.23%, power
59.4 mW. The goals that stay open are the quiet and event steps at 32
devices and 32 outputs (260 and 1,017 cycles) and the die area.
