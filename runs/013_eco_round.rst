.. ============================================================================
.. 013_eco_round.rst : the ECO stage on a block that misses setup
.. ============================================================================

Run 013: the ECO stage on a block that misses setup
===================================================

1 Run
-----

On the filled database of run 012 the ECO stage finds nothing to repair
and writes its database unchanged. To see its repair round work, a scratch
copy of that database had its 14,605 LVT and SLVT cells swapped for their
RVT twins, which share their footprints and pins, so no wire moved. The
ECO stage then ran on the copy in a folder of its own.

2 Result
--------

The stage found the setup miss on the extracted parasitics and ran its
round: repair, legalization with the unchanged cells locked, incremental
global routing, new wires on the touched nets and fill. Its log shows::

    eco: 1 setup, hold, slew and capacitance misses on the routed block
    [INFO RSZ-0094] Found 8306 endpoints with setup violations.
    [INFO RSZ-0051] Resized 320 instances: 3 up, 0 up match, 44 down, 273 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 1603 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The figures before and after the round are listed below.

===================================== ================ ================
Figure                                Before           After
===================================== ================ ================
Setup WNS, SS                         -619.8 ps        -361.2 ps
Hold WNS, FF                          +6.1 ps          +6.2 ps
Router violations                     0                0
Cells moved that were not changed     none             none
===================================== ================ ================

The first attempt stopped before detailed routing because the scratch
folder had no reports folder for the router's violation file (DRT-9642).
Every stage now makes that folder when it loads its database.

3 Diagnosis
-----------

A swap of every fast cell is far beyond what a round of repair can win
back, and the round ends with the miss still standing, as it should say.
What the run shows is that the round leaves a clean route: the 1,603 nets
whose pins changed lost their wires and were routed again with no
violation, and the keep-out and supply checks passed on the result.

4 Not checked
-------------

The repaired copy was not signed off. A round that adds hold buffers on a
routed block was not exercised, since the swap only slowed the block.
