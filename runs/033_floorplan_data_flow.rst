.. ============================================================================
.. 033_floorplan_data_flow.rst : lane banks moved east of their lanes
.. ============================================================================

Run 033: floorplan that follows the data flow
=============================================

1 Cause
-------

In release 1.2 the lanes' register centres lie far from their banks' read
pins. The lane distance check measures, on the routed DEF of sign-off run
028, the centre of each lane's flops against the centre of its bank's read
pins (``rdata_out``, ``raddr_in``, ``ren_in``, ``rclk``).

.. table:: Lane distances of release 1.2 (run 028), um

   ====  ===============  ===============  =========  ==========
   Lane  Register centre  Read pin centre  To bank    To vector
   ====  ===============  ===============  =========  ==========
   0     188.1, 77.1      70.2, 82.5       118.1      109.9
   1     164.2, 87.2      70.2, 45.8       102.8      84.7
   2     174.7, 41.1      147.6, 82.5      49.5       109.9
   ====  ===============  ===============  =========  ==========

The folded RTL (99,227 cells) was placed with the old floorplan first. The
placer put the working vector in the middle, the event unit west by the
node table, the reciprocal north and the lanes in a band along the north
edge, so bank 1 in the southwest was 52.5 um from lane 1. With the banks
left free in global placement the placer kept the event unit west, the
vector in the middle and the three lanes east of it, lane 0 north, lane 2
in the middle and lane 1 south, with the reciprocal by the solution store.
In every trial each lane's 640 index-table flops (a quarter of its flops)
gathered by the load port in the southwest, away from the lane.

2 Fix
-----

The banks stand in one column east of the lanes, pins facing west (R0),
46 um in from the core's east edge. The strip behind the column holds the
reciprocal, the solution store's read logic and the lanes' multiply-adds.
The column covers the lower 85% of the core height, lanes 0, 2 and 1 from
the north. The schedule RAMs, node table and solution store keep their
places. The floorplan check now holds every bank to the east half, its
pins toward its lane's register centre and its read pins farther than the
lane from the vector's register centre, in the order 0, 2, 1 from the
north.

.. table:: Bank places, lower left corner, um

   ======  ===========  =======  =======
   Bank    Orientation  x        y
   ======  ===========  =======  =======
   0       R0           161.298  88.560
   2       R0           161.298  49.680
   1       R0           161.298  8.640
   ======  ===========  =======  =======

3 Trials
--------

Every trial ran on the folded RTL in a build folder of its own. Distances
are those of lanes 0, 1 and 2 in um at global placement (for the old
floorplan at legal placement), wire length is the placer's half-perimeter
at global placement, and each trial was judged from its unit picture.

.. table:: Trials at global placement

   =====  ===================================  =========  ==================  ======================================
   Trial  Banks                                HPWL (um)  Distances           Verdict
   =====  ===================================  =========  ==================  ======================================
   Old    quadrants, inner corners             718,702    30.4 / 52.5 / 16.4  lane 1 too far
   Free   unfixed                              684,936    31.1 / 29.1 / 33.4  banks between vector and lanes
   t1     column 40 um in, full height, 0 1 2  722,378    45.5 / 31.4 / 31.1  lane 0 too far
   t2     column 57 um in, full height, 0 1 2  718,340    30.3 / 36.0 / 24.4  lanes slip east of the banks
   t3     column 40 um in, lower 70%, 0 1 2    688,794    35.5 / 41.1 / 41.0  lanes 1 and 2 take each other's band
   t4     column 40 um in, full height, 0 2 1  713,755    45.7 / 26.6 / 34.3  lane 0 too far
   t5     column 40 um in, lower 85%, 0 2 1    718,109    26.7 / 39.1 / 34.6  lane 1 at the limit
   t6     column 46 um in, lower 85%, 0 2 1    720,346    32.2 / 18.7 / 23.8  kept
   t7     column 46 um in, lower 70%, 0 2 1    734,282    33.4 / 21.1 / 28.6  2% more wire
   =====  ===================================  =========  ==================  ======================================

The old floorplan and t6 were run to the GDS. Setup slack is that of the
layout tool at SS, hold at FF, and the congestion is the count of global
route edges over their adjusted capacity after repair (all with free
tracks, so no overflow).

.. table:: Old and new floorplan through the layout stages

   ===================================  ==================  ==================
   Figure                               Old floorplan       New floorplan (t6)
   ===================================  ==================  ==================
   HPWL at legal placement (um)         721,845             734,784
   Setup slack at legal placement (ps)  +24.5               +20.2
   Setup slack after the ECO stage      +26.0               +26.4
   Hold slack after the ECO stage       +9.4                +7.2
   Edges over adjusted capacity         14                  76
   Routed wire length (um)              818,084             830,911
   Router violations                    0                   0
   Lane distances, routed (um)          30.4 / 52.5 / 16.4  31.7 / 18.7 / 23.7
   ===================================  ==================  ==================

The edges over capacity lie in the middle of the working vector (x 80 to
120 um), as before, and none at the bank column.

4 Sign-off figures
------------------

``signoff run signoff/nsv.toml --only slack,electrical`` on the routed
block of t6 passed both groups (electrical 19 of 19)::

    figures: period_ns=1.0416 setup_slack_ns=0.036315 hold_slack_ns=0.004266

The old floorplan, built the same way from the same RTL, was judged with
``--only slack``::

    figures: period_ns=1.0416 setup_slack_ns=0.036027 hold_slack_ns=0.009021

.. table:: Sign-off slack, old and new floorplan (ps)

   ============  =============  =============  =====================================================
   Floorplan     Setup at SS    Hold at FF     Worst hold path
   ============  =============  =============  =====================================================
   Old           +36.0          +9.0           ``u_event.u_fadd.first[28]`` to ``first[4]``, scan in
   New (t6)      +36.3          +4.3           ``scan_in[27]`` to ``u_lane2.index_table[50][1]``, SI
   ============  =============  =============  =====================================================

The worst setup path stays in the reciprocal. The new floorplan moves the
worst hold path to a scan input port whose first flop, in lane 2's index
table, stands by the load port in the southwest. Both floorplans fall
short of the +10 ps hold goal, and hold repair is left to its own stages.
Paths through the SRAM macros are estimates, since their timing views are
typical only. The slack at legal placement could not be judged by the
sign-off command with ``-D layout=10_detail_place`` (its extraction found
no routed net), so the layout tool's figures stand in the table above.

5 Not checked
-------------

The hold goal is open. Power and IR drop of the new
floorplan were not run. The pins keep their edges, order and layers, but
their places along each edge follow the macros, as they did between
releases.
