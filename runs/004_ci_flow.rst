.. ============================================================================
.. 004_ci_flow.rst : the CI flow with its checks and fault tests
.. ============================================================================

Run 004: the CI flow with its checks and fault tests
====================================================

1 Run
-----

``make ci-flow`` was run on the RTL as it then stood, with the 25 ps repair
margin of run 002. It synthesizes, places to a legal placement, holds the
result to the floorplan and scan targets, runs the two fault tests and ends
with the early sign-off. Its figures are given below.

===================================== ==============================
Figure                                Value
===================================== ==============================
Cells after synthesis                 106,283
Registers after synthesis             20,716
Area after synthesis (with SRAMs)     17,798.0 um2
Die                                   228.258 x 152.280 um (1.50:1)
Starting utilization                  54.0 %
Placed utilization                    60.4 %
Standard cells placed                 117,327
SLVT share of placed cells            3.6 %
Scan chains                           31 on clk, 1 on ring_clk, 664 flops at most
Global placement overflow             0.099
WNS, TNS at SS (ideal clocks)         +17.2 ps, 0.0 ps
Hold WNS before the clock tree        -5.6 ps
===================================== ==============================

The stage times were 33 s of CPU for synthesis and, in wall time, 1.8 s
floorplan, 0.9 s scan swap, 0.8 s macros, 2.3 s pins, 0.8 s taps, 1.1 s
power grid, 20.8 s global placement, 16.0 s scan stitch, 9.8 s repair and
2.9 s detailed placement, all on 8 threads. The early sign-off took about
5 minutes.

2 Result
--------

The outcome of each part of the target is listed below.

========================== ======= =============================================
Part                       Result  Remark
========================== ======= =============================================
floorplan check            pass    utilization, keep-out, pins, macros, chains
stage gate faults          pass    4 of 4 damaged inputs stopped their stage
floorplan check faults     pass    5 bad inputs failed, the clean copy passed
early sign-off             fail    sdc, as in run 003
========================== ======= =============================================

A first version of the target held the globally placed DEF to the targets
and failed on it::

    MISS keep-out: u_lane1.u_fma.multiply3_carry\[21\]$_DFF_P_ (SDFHx4_ASAP7_75t_L)
         lies in the northeast corner

Global placement treats the blockage as density only, so a few cells stand
in the keep-out until legalization, which has no rows there. The target now
continues to the legal placement, which costs about 13 s more, and the check
passes on it.

3 Not checked
-------------

The early sign-off fails until the port entries of run 003 are in the
sign-off configuration. The RTL changed between runs 001 and 004 (111,787
to 106,283 cells), so their figures are not a comparison of the flow alone.
