.. ============================================================================
.. 024_map_join4.rst : map update of four devices a cycle, two join stages
.. ============================================================================

Run 024: map update of four devices a cycle in two join stages
==============================================================

1 Cause
-------

At 32 devices the event step of sep8_devices stays above its budget of 960
cycles (983 in the model of the open-diode rules, 981 on the bench in
this run). The event unit joins two devices a map update
cycle, so each map update takes 5 + ceil(D/2) cycles (Programming Model,
sections 7.2 and 8.4), 21 at D = 32. Four devices a cycle joined in one
stage missed the clock by 570 ps at SS (run 021), because the chain of four
label joins ran behind the node map lookup. With one stage added the map
update takes 5 + ceil(D/4) + 1 cycles, 14 at D = 32, and the same model
gives 969 cycles for the step. This alone does not close the budget, so the run
decides only whether the change is worth taking with others.

2 What was tried
----------------

The event unit was rebuilt with MAP_WIDTH = 4 and a stage J between the
lookup and the relabel:

- Stage L looks up the eight ends of a group in rep and label, with the
  bypass from stage U, and registers them.
- Stage J first brings the ends up to the group then in stage U, and then
  joins the four devices in device order. Because the representative of
  every set is its lowest node, ground first, a device joins when no
  earlier device of the group links its ends, and each end takes the
  lowest end that it is linked to. The links are a small 8 by 8 matrix, so
  the joins need no chain of 5-bit compares through the group.
- Each loser is registered with the winner that it has after the whole
  group. Every bypass and the relabel in stage U are then one compare a
  join, and the candidate for the floating identity row is the lowest node
  of each label set that a join touched.

Two pairs joined in the first stage and their results joined in the second
were not used. The first stage of a group runs in the same cycle as the
second stage of the group ahead, so a pair's joins would be made on ends
that the group ahead has not yet reached and would have to be made again.

The RTL of this experiment is not kept in the design unless it is chosen.
The change to the event unit is held outside the repository as a patch
against ``9434d74`` (``/var/cache/nsv/wt_join4/map_join4.patch``).

3 Result
--------

The bench was built from the RTL before and after the change and run as
``+test=patterns`` one case at a time (``+case=NAME``), because the bench
stops after the first case with an error. The bench already fails on the
RTL before the change, on cycle counts only, since the case files hold model
counts from before the open-diode rules of ``bca1663`` and ``9434d74``. Every
error in the six cases, before and after, is a cycle count against the
model, and every solution beat matched, 672 of them in sep8_devices::

    ERROR cycle 3140 patterns: case sep8_devices step 0 took 967 cycles, the model 1017
    RESULT 24 steps and 672 solution beats checked, 20 errors
    FIGURE event_step_cycles 967

The table below gives the longest steps of each case as the bench measured
them.

.. table:: Longest steps on the bench, cycles, before / after

   =============  ==========  ==========  ================================
   Case           Quiet       Event       Change of each map update
   =============  ==========  ==========  ================================
   hub            191 / 191   660 / 662   +1 (D of 2 or fewer)
   sep7           230 / 230   925 / 925   none
   sep8           230 / 230   939 / 939   none
   sep8_table     230 / 230   939 / 939   none
   sep7_devices   244 / 244   967 / 953   -7
   sep8_devices   244 / 244   981 / 967   -7
   =============  ==========  ==========  ================================

The event step of sep8_devices, with two map updates, is 14 cycles shorter,
as in the model (983 and 969), and stays 7 cycles above the budget. Small device counts
lose a cycle, because 5 + ceil(D/4) + 1 exceeds 5 + ceil(D/2) for D of 1
or 2. The other eleven bench runs, played the same way, gave the same errors
before and after, apart from cycle counts.

The event unit was synthesized alone at SS with the unit synthesis script
in ``tools/`` (1,041.6 ps clock, slow libraries of all three thresholds).
The table below gives the figures of both runs, the area including the
node table RAM (344.0 um2).

.. table:: Event unit alone at SS, before / after

   ====================  ==============================  ==============================
   Figure                Before (``9434d74``)             After (patch)
   ====================  ==============================  ==============================
   Worst slack           +10 ps                          +11 ps
   Worst path start      f_a[0][4]                       j_rep_end[6]
   Worst path end        u_label_winner[1][0]            u_rep_loser[3][4]
   Cells                 20,688                          28,105
   Registers             3,328                           3,563
   SLVT cells            1,431                           4,074
   Cell area             3,054.1 um2                     3,909.5 um2
   Sequential area       970.5 um2                       1,039.2 um2
   Shortest period       752 ps                          735 ps
   ====================  ==============================  ==============================

The clock is met, and the worst path is now in stage J, from an end
register to a loser. The area grows by 855.4 um2 (28%), of which 68.8 um2
are the 235 new registers. At a clock of 2,000 ps the unit takes 3,021.0
and 3,776.6 um2, so about 756 um2 of the growth is logic and not sizing for
speed.

4 Not checked
-------------

- The whole block was not synthesized, placed or signed off with the change,
  so the effect of 855 um2 on the utilization of the outline and on the die
  area goal is not known.
- The bench was compared on data beats only. The case files were not
  rebuilt with a model of the new map update, so no step was compared with
  the model's count.
- Equivalence, the reset check and the scan shift were not run on the
  changed unit.
- Which part of stage J and stage U holds the added logic was not broken
  down, and no smaller form was tried.

5 Decision
----------

The change is not taken. It leaves the event step of sep8_devices 9 cycles
over the budget in the model (969) and does not shorten a quiet step. The
855 um2 would also take the starting utilization of the fixed outline from
54.4% to about 57.2%, above the 55.0% that the floorplan check allows. The
map update stays at two devices a cycle.
