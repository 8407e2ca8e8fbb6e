.. ============================================================================
.. 019_control_timing.rst : model control costs taken from the RTL
.. ============================================================================

Run 019: the model's control costs follow the RTL
=================================================

1 Cause
-------

On the bench the RTL took up to 13 cycles a step more than the model
(workload step 1: 156 against 145; workload step 49: 502 against 489), and
on a few steps fewer (wide step 0: 676 against 680). The sections
themselves matched. A probe bound into the testbench printed the boundary
of every phase on RTL signals for five steps, next to the model's phases.

.. table:: Phase cycles, model before against RTL, workload step 1 (quiet)

   ===================  =====  ===
   Phase                Model  RTL
   ===================  =====  ===
   Event check          2      2
   Section start        2      1
   Solve                117    120
   Device pass          14     22
   Output               10     11
   Step                 145    156
   ===================  =====  ===

The differences came from five places, none of them a fault of function:
injections become visible to the issue check two cycles after their beat,
the map update hands over two cycles later than the table said, the
sequencer starts a section one cycle sooner (none between elimination and
solve), the device currents and the diode test run as one pass with one
event read port and a 4-cycle adder, and the output starts one cycle later.

2 Fix
-----

The RTL stays as signed off in run 018. The Programming Model, sections 6,
8.3 and 8.4, now gives the RTL's costs, and the model's Engine counts them.
The compiler and every compiled program are unchanged: the rebuilt case
files differ from the earlier ones in the model cycle count of their step
markers only.

3 Result
--------

Bench (``signoff run --only lock,design,bench``, RTL of ``48cc249``): every
run reports the RTL equal to the model on its longest quiet and event step,
and on every counted step but load 24 (+58) and specials 0 (+10), whose gate
beat comes while the event unit copies a node table loaded just before.

.. table:: Longest steps in the model, before and after

   ==========  =====================  =====================
   Case        Quiet, before / after  Event, before / after
   ==========  =====================  =====================
   workload    145 / 156              489 / 502
   hub         189 / 194              667 / 667
   sep7        231 / 235              936 / 939
   sep8        231 / 235              954 / 955
   lanes3_192  222 / 226              679 / 681
   ==========  =====================  =====================

Every case stays within both budgets. runs/model_cycles.csv and runs/
model_candidates.csv were rebuilt, and the candidate table now gives 1,191
for sep7 on the engine of run 015, the figure that run 015 measured.
