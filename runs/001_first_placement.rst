.. ============================================================================
.. 001_first_placement.rst : first placement of the full RTL
.. ============================================================================

Run 001: first placement of the full RTL
========================================

1 Run
-----

The full RTL (four lanes) was synthesized at the slow corner and taken
through the layout stages to detailed placement, with 8 threads for both
tools. Synthesis and placement figures are given below.

===================================== ==============================
Figure                                Value
===================================== ==============================
Cells after synthesis                 111,787
Registers after synthesis             19,250
Area after synthesis (with SRAMs)     18,298.5 um2
Standard cell area (LEF)              15,317.3 um2
SRAM area (LEF)                       3,063.1 um2
Die                                   231.336 x 154.170 um (1.50:1)
Core                                  227.016 x 149.850 um
Starting utilization                  54.0 %
Placed utilization                    60 %
Standard cells placed                 122,251
SLVT share of placed cells            3.7 %
Scan chains                           31 on clk, 1 on ring_clk, 617 flops at most
Global placement overflow             0.099
===================================== ==============================

Placed timing is at SS with ideal clocks, 5% derates, 10% on the SRAMs and
31 ps of setup uncertainty, on the netlist with scan flops and clock gates.
Hold is not repaired before the clock tree.

========== ========== ==========
WNS        TNS        Hold WNS
========== ========== ==========
-5.3 ps    -7.5 ps    -4.3 ps
========== ========== ==========

The run times of the stages are listed below.

============== ========= ==================
Stage          Wall      Peak memory
============== ========= ==================
synthesis      37 s CPU  882 MB
floorplan      1.7 s     557 MB
scan swap      0.8 s     333 MB
macros         0.8 s     336 MB
pins           1.9 s     361 MB
taps           0.8 s     335 MB
power grid     1.1 s     336 MB
global place   16.8 s    1,324 MB
scan stitch    18.3 s    1,301 MB
repair         15.5 s    1,380 MB
detail place   3.3 s     699 MB
============== ========= ==================

2 Diagnosis
-----------

Both failing endpoints lie in the reciprocal's digit recurrence::

    u_reciprocal.pending_digit[2]/QN  u_reciprocal.pending_digit[0]/D   -5.26
    u_reciprocal.divisor_held[19]/QN  u_reciprocal.pending_digit[2]/D   -2.28

Setup repair ended at +17.7 ps by its own wire estimate, and detailed
placement then took about 23 ps from the worst path. The repair aimed at
zero slack, so legalization left the loop short.

3 Fix
-----

The repair stage now aims 25 ps past zero (``setup_margin`` in the flow
settings), which covers the legalization loss. Run 002 shows the result.

4 Not checked
-------------

Nothing was routed, so no DRC count or routed slack exists. Hold waits for
the clock tree. The cell count is 2.2 times the plan's 50,000, which sets
the die at 231 x 154 um in place of the plan's 162 x 108 um.
