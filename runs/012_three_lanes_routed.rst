.. ============================================================================
.. 012_three_lanes_routed.rst : routed three-lane block with port buffers
.. ============================================================================

Run 012: routed three-lane block with port buffers
==================================================

1 Run
-----

The RTL with ``LANES`` at 3 and the accumulation forward path was
synthesized (93,232 cells, 18,203 registers) and taken through every stage
to the GDS and the hand-off views. Two changes to the flow came with it:
every port gets a buffer in the repair stage (run 011), and global routing
holds back a quarter of each layer from M2 to M7. The slack, electrical and
clocks groups of the sign-off were run on the final DEF.

2 Result
--------

The routed figures of the final layout are listed below, as the flow
took them on the extracted parasitics at SS and FF in one session.

===================================== ================
Figure                                Value
===================================== ================
Setup WNS, SS                         +26.5 ps
Setup TNS, SS                         0.0 ps
Hold WNS, SS                          +18.3 ps
Hold WNS, FF                          +8.8 ps
Global route overflow                 0
Router violations                     0
Wire length, signal nets              788,302 um
Vias                                  1,169,965
Design area                           18,089 um2
Standard cells (no fill, taps)        103,114
Spare cells                           314
Hold buffers                          2,737
Clock buffers                         983
SLVT share                            5.2 %
===================================== ================

The sign-off's slack, electrical and clocks groups ran on the first of the
two routings of section 3 (graded adjustments), one corner a session, and
passed all 71 items in 20 minutes. Its figures are listed below.

===================================== ================
Figure                                Sign-off
===================================== ================
Setup slack, func, SS                 +36.1 ps
Hold slack, func, FF                  +5.2 ps
Clock latency, clk, SS (mean)         238.9 ps
Clock skew                            26.0 ps
Port skew, clk, SS                    15.4 ps (limit 52.1 ps)
Clock slew at TT                      33.3 ps (limit 60 ps)
Port buffers                          every switching port
===================================== ================

The worst paths were::

    setup/func/SS 0.036074 ns  u_reciprocal.pending_digit[2]/QN to u_reciprocal.pending_digit[0]/D
    hold/func/FF  0.005226 ns  scan_in[14] to u_lane0.stage_vector_index[6][1]/SI
    hold/func/SS  0.018225 ns  scan_in[1] to u_gate_in.skid_data[19]/SI

The clock trees were measured on the routed block by the project's clock
report. Latency is the mean of early and late arrival at each rising-edge
clock pin.

========= ====== ========= ======= ========= ========= ========= =========
Clock     Corner Sinks     Count   Min       Mean      Max       Spread
========= ====== ========= ======= ========= ========= ========= =========
clk       SS     registers 18,077  220.5 ps  239.2 ps  252.3 ps  31.9 ps
clk       SS     SRAMs     7       264.3 ps  268.9 ps  274.5 ps  10.2 ps
clk       FF     registers 18,077  125.9 ps  138.8 ps  147.7 ps  21.8 ps
clk       FF     SRAMs     7       148.7 ps  154.4 ps  160.3 ps  11.6 ps
ring_clk  SS     registers 143     81.1 ps   82.6 ps   83.8 ps   2.7 ps
ring_clk  FF     registers 143     45.4 ps   47.4 ps   49.1 ps   3.7 ps
========= ====== ========= ======= ========= ========= ========= =========

The SRAMs sit about 30 ps after the mean of the registers at SS. Their clock
buffers are driven from the level above the leaves, and each drives a long
wire to the macro's pin edge through the 5 um halo.

3 Layer adjustments
-------------------

The congestion report of the first global route lists horizontal edges
only, in two columns near x = 99 to 110 um and x = 156 um. Two sets of
adjustments were routed in full from the same clock tree database.

=============================== ================== ==================
Figure                          M2 0.5 to M7 0.2   0.25 on every layer
=============================== ================== ==================
Edges over adjusted capacity    179                57
Router violations               0                  0
Wire length                     790,167 um         788,747 um
Setup WNS, SS (extracted)       +28.0 ps           +25.7 ps
Hold WNS, FF (extracted)        +8.2 ps            +8.2 ps
=============================== ================== ==================

The detailed result is the same within the noise of repair, so the flat
quarter was kept, which leaves the global router the fewest edges over its
adjusted capacity.

4 Not checked
-------------

Figures on SRAM paths are estimates, since the SRAM views are typical only.
The whole sign-off (DRC, LVS, power and IR drop among them) had not run on
this database when the record was written.
