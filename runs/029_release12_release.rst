.. ============================================================================
.. 029_release12_release.rst : release run of release 1.2, verdict FAIL
.. ============================================================================

Run 029: release sign-off of release 1.2
========================================

1 Run
-----

``signoff run signoff/nsv-eco1.toml --release`` on the clean checkout and
build of run 028, at commit ``faaed96``, which adds to ``8a63b6a`` only
the figures recorded by run 028, the picture of the ECO and the tool
notes. 20 minutes. A release run applies every check with the release
bars, so an open item fails, and plants the faults marked for a release.

2 Result
--------

The verdict is SIGNOFF FAIL, on the goals and on the faults check. Every
check of the layout, timing, function, frozen table and record passed::

    FAIL  goals        5 of 7 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    ERROR faults       3 of 9 items passed, 259 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv-eco1 (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, levels

Six of the nine planted faults could not be judged, because their
commands failed on the clean copy as well::

    error floorplan_macro_in_keepout the command fails without the fault: make: *** No rule to make target 'build/eco/flow/final.odb', needed by 'build/eco/flow/final.def'.  Stop.

The project is over 3 GB, so its copies hold only the built files that a
fault lists, and the ECO's database was not among them. make then looked
for the rule of the DEF, the netlist and the chain record, which in the
ECO folder depend on the database. The three faults that passed (the two
reset faults and the hand-off fault) read no such file.

3 Fix
-----

Commit ``a6b26ce`` gives the six commands ``make -o`` for the ECO's DEF,
netlist and chain record, as the faults of release 1.1 do for the placed
DEF, so that make reads them as they are. A release run takes no
``--only``, so the whole release run was repeated on that commit and the
same build (run 029b).

4 Run 029b
----------

``signoff run signoff/nsv-eco1.toml --release`` on commit ``a6b26ce`` and
the build of run 028, 26 minutes. The verdict is SIGNOFF FAIL on the two
open goals alone, and the faults check caught all 9 of its faults::

    FAIL  goals        5 of 7 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    PASS  faults       9 of 9 items passed, 256 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv-eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

5 Figures
---------

The figures equal those of run 028 (record 18 of 18): setup +31.9 ps
(func, SS), hold +8.2 ps (FF), 99,220 cells, die 31,643 um2, IR drop
2.25%, power 65.4 mW (estimate), 1,503 cells added, 0 moved, 3,315 nets
rerouted. The goals that stay open are the quiet and event step budgets at
32 devices and 32 outputs, 262 and 1,032 cycles on conducting.
