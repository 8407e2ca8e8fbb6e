.. ============================================================================
.. 009_three_lanes.rst : placement with three lanes
.. ============================================================================

Run 009: placement with three lanes
===================================

1 Run
-----

``LANES`` was set from the trial synthesis of commit ``0abd91c`` at the slow
corner with the real settings. The counts are given below.

===== ======= ========= ==========
LANES Cells   Registers Area (um2)
===== ======= ========= ==========
3     97,827  17,969    16,212
4     114,714 20,716    18,841
5     133,862 23,463    21,574
===== ======= ========= ==========

Three lanes are nearest the planned 50,000 cells, so ``LANES`` is 3. The RTL
of commit ``98f0de2`` (with the accumulation forward path and the vector
forwarding) was then synthesized and placed with ``FLOW_DIR=build/flow_l3
make place``, 8 threads.

===================================== ==============================
Figure                                Value
===================================== ==============================
Cells after synthesis                 93,232
Registers after synthesis             18,203
Area after synthesis (with SRAMs)     15,708 um2
Die                                   214.812 x 143.100 um (1.50:1)
Core                                  210.492 x 138.780 um
Starting utilization                  54.0 %
Placed utilization                    60.6 %
Scan chains                           32, 18,203 flops, longest 583
SLVT share of placed cells            4.9 %
Largest register fanout               21
===================================== ==============================

Placed timing is at SS with ideal clocks, 5% derates, 10% on the SRAMs and
31 ps of setup uncertainty, on the netlist with scan flops and clock gates.

======== ======== ==========
WNS      TNS      Hold WNS
======== ======== ==========
+29.2 ps 0 ps     +20.8 ps
======== ======== ==========

2 Diagnosis
-----------

The ten worst register paths of clk lie in the reciprocal's digit
recurrence, the FMA's addend alignment (the new late addend) and the event
unit's adder, all with positive slack::

    u_reciprocal.pending_digit[2]/QN   u_reciprocal.pending_digit[0]/D    29.15
    u_lane2.u_fma.align_sum[3]/QN      u_lane2.u_fma.add1_leading[0]/D    36.56
    u_event.u_fadd.stage1_smaller[1]/QN  u_event.u_fadd.stage2_leading_zeros[0]/D  37.98

The paths from the ring's held registers into the core domain are bounded
by their set_max_delay and meet it by about 795 ps. With three lanes the southeast quadrant holds no
bank.

3 Result
--------

The placed WNS is within the 5% of the period that makes the RTL
timing-ready. The floorplan check and the fanout check pass on this
placement.

4 Not checked
-------------

Clock trees, hold repair and routing were not part of this run. Every
figure on an SRAM path rests on the typical-only SRAM views and is an
estimate.
