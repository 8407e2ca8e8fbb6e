.. ============================================================================
.. 002_repair_margin.rst : setup margin for the placement repair
.. ============================================================================

Run 002: setup margin for the placement repair
==============================================

1 Run
-----

Run 001's scan-stitched placement was repaired again with a setup margin of
25 ps and placed in detail. Everything else, netlist and floorplan included,
was the same.

2 Result
--------

The figures before and after the margin are compared below, at SS with
ideal clocks, derates and uncertainty.

==================== ============ ============
Figure               Run 001      Run 002
==================== ============ ============
Setup margin         0 ps         25 ps
WNS                  -5.3 ps      +15.1 ps
TNS                  -7.5 ps      0.0 ps
Hold WNS             -4.3 ps      -4.3 ps
Design area          20,326 um2   20,390 um2
SLVT share           3.7 %        5.0 %
==================== ============ ============

The ten worst endpoints of clk are all in the reciprocal, as listed below
(slack in ps)::

    u_reciprocal.partial_carry[19]/QN  u_reciprocal.pending_digit[0]/D   15.12
    u_reciprocal.partial_carry[19]/QN  u_reciprocal.pending_digit[2]/D   32.54
    u_reciprocal.partial_carry[19]/QN  u_reciprocal.partial_sum[6]/D     39.54
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[20]/D    40.98
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[2]/D     41.39
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[11]/D    41.77
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[12]/D    42.01
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[8]/D     42.14
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[15]/D    42.69
    u_reciprocal.divisor_held[19]/QN   u_reciprocal.partial_sum[9]/D     42.92

Repair took 13.3 s of wall time (71 s of CPU on 8 threads), and detailed
placement 3 s.

3 Not checked
-------------

The hold misses are input paths with no clock latency yet (such as
``load_tdata`` into ``u_load.beat_data``), left for the repair after the
clock tree. The slack rests on estimated wires and on the typical-only SRAM
views with their 10% derate, so it is an estimate.
