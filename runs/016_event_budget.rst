.. ============================================================================
.. 016_event_budget.rst : event step of the separator patterns within 960
.. ============================================================================

Run 016: event step of the separator patterns within 960 cycles
===============================================================

1 Cause
-------

Run 015 signed off every check but one goal: the event step with a diode
re-solve took 1,191 cycles on the bench (sep7 step 0) against 960, and the
model gave 1,188 for sep7 and 1,174 for sep8. Such a step runs the
elimination and the solve twice. In the model each elimination of sep7 took
364 cycles and each solve 203, so the two passes were 1,134 cycles before
any control.

The elimination is bound by its pivot chain. Seventeen leaf pivots follow
one another 8 cycles apart, and each level of the dense separator took 28
cycles (R of 8, 9 for the exchange write of the scaled column, 11 for the
update of the next diagonal). Along the separator levels the lanes were
mostly idle: the schedule issued 11, 6, 4 and 2 operations in its last four
windows of 20 cycles, against 60 slots. The solve then started from nothing
and ran its forward substitution, 8 levels of 9 cycles, after the last
pivot.

2 Fix
-----

Three changes, all small in the RTL, were made together:

- EVENT_SOLVE, configuration register 7. The compiler appends the folds,
  the forward substitution and z to the elimination section, where they
  fill the idle slots, and the solve after an elimination starts at
  EVENT_SOLVE, the first backward word of the solve section. The quiet step
  still runs the whole solve section, whose forward words all issue before
  its backward words.
- UPDPUB, elimination slot code 11: an UPDATE that also writes its result
  into XR. The update of the next pivot's row entry publishes it for the
  pivot product, so a separator level costs 24 cycles on average instead of
  28.
- FIN with aux[0] multiplies by R. The last pivot's z is formed as soon as
  R is written, 11 cycles before its SETR would be visible.

The model's candidate table (``python3 model/report.py --candidates``,
``runs/model_candidates.csv``) runs the engine without each change in turn.

.. table:: Longest event step in the model, cycles

   =====================  ========  ====  ====  ==========
   Engine                 workload  hub   sep7  sep8
   =====================  ========  ====  ====  ==========
   Run 015                609       819   1188  1174
   Without EVENT_SOLVE    591       819   1150  1150
   Without UPDPUB         507       667   950   946
   Without FIN by R       509       683   952   958
   All three              489       667   936   954
   =====================  ========  ====  ====  ==========

EVENT_SOLVE gives most of the gain. Without UPDPUB sep8 is 8 cycles shorter,
but its program then needs 236 cycles for the quiet step, and the compiler
keeps the pair whose worse ratio to its budget is lowest.

3 Result
--------

With three lanes every case meets both budgets in the model (runs/
model_cycles.csv): quiet steps at most 231 cycles, event steps at most 954
(sep8) and 936 (sep7), every program within 511 words, and the physics check
passes on every step. On the RTL of commit ``48cc249`` the bench measured
955 cycles for the event step of sep8 step 0 (model 952) and 235 for the
quiet step of sep7 step 21 (model 228), so both budgets hold on the bench
with 5 cycles to spare. The sign-off of this RTL is run 017.

The margins are small. The bench runs up to 11 cycles above the model on
other steps, and the separator patterns leave 5 cycles on each budget.
