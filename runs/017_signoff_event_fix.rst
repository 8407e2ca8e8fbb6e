.. ============================================================================
.. 017_signoff_event_fix.rst : whole sign-off of the event-step fix
.. ============================================================================

Run 017: whole sign-off of the event-step fix
=============================================

1 Run
-----

``make signoff`` rebuilt synthesis and every layout stage from empty build
folders on the RTL of commit ``48cc249`` (``SYNTH_DIR=build/synth_full
FLOW_DIR=build/flow_full``), wrote the pictures and the hand-off views, ran
the whole sign-off with 4 cores and then the project's own checks. Synthesis
and layout took about 5 minutes, the sign-off 37.

2 Result
--------

Every check passed but one. The record check failed, because the design
change moved two of the figures that run 015 had recorded::

    fail bench_event_step_cycles: 502, recorded as 622 (within 12.4)
    fail power_mw: 59.843, recorded as 58.645 (within 1.17)

The first is the longest event step of the workload run, shorter with the
forward substitution inside the elimination. The second follows from the
new cells and activity. The project's own checks all passed (floorplan,
fanout, four-state reset, scan shift through 32 chains); the hand-off check
was added during the run and was run by hand on its views afterwards
(``make check-handoff``, PASS).

The sixteen recorded figures were then renewed on this layout with
``--only bench,power --record`` and ``--only size,placement,routing,slack,
constrained,exceptions --record``, and the whole sign-off was run again as
run 018.

.. table:: Changed figures against run 015

   ============================  ========  ========
   Figure                        Run 015   Run 017
   ============================  ========  ========
   Cells after synthesis         93,225    93,482
   Cell area (um2)               15,147    15,229
   Die (um)                      214.8 x   214.97 x
                                 143.1     143.37
   Setup slack, func SS          +34.3 ps  +37.7 ps
   Hold slack, FF                +6.8 ps   +9.6 ps
   Power, workload               58.6 mW   59.8 mW
   Largest register fanout       21        23
   bench_max_event_step_cycles   1,191     955
   ============================  ========  ========
