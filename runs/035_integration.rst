.. ============================================================================
.. 035_integration.rst : floorplan, SRAM clock gates and hold margin together
.. ============================================================================

Run 035: the three changes of release 1.3 together
==================================================

1 Runs
------

The floorplan of run 033, the SRAM clock gates of run 034 (step 1) and the
hold margin of run 032 were merged with the pins of the pin table and laid
out from empty build folders (``make final``, about 6 minutes each).

2 First build: banks in lane order 0, 2, 1
------------------------------------------

The order of run 033 came from a placement whose pins the old pin placer
had set. With the pins from the table and the clock gates, the placer put
lane 2 south of lane 1::

    lane  registers register x       y  bank read pin x       y  to bank
    0          2773      125.0    85.9     N      161.3    93.3     37.1
    1          2773      145.1    60.2     N      161.3    13.4     49.6
    2          2773      144.8    21.2     N      161.3    54.4     37.0
    MISS lane 1 is 49.6 um from its bank, over 40 um
    MISS macros: bank u_lane2.u_bank.u_macro stands between lane 2 and the working vector

Hold buffers 1,274, hold at FF +12.1 ps by the layout tool's timer after
the ECO stage. The sign-off run started on it was stopped.

3 Second build: banks in lane order 0, 1, 2
-------------------------------------------

The banks were put in the order in which this placement puts the lanes,
in the macro script, its setting and the floorplan check together (commit
``3772e0c``)::

    lane  registers register x       y  bank read pin x       y  to bank
    0          2773      123.9    79.6     N      161.3    93.3     39.9
    1          2773      138.7    62.5     N      161.3    54.4     24.0
    2          2773      146.1    22.5     N      161.3    13.4     17.8
    lane_distance: PASS

The floorplan check and the pin table check pass, the routed wire is
790,834 um and 1,264 hold buffers stand in the routed DEF. This build is
the one of run 036, which repeated it exactly from a clean checkout.
Lane 0 lies 0.1 um inside the goal, so a change of the netlist or the
placement can take it over; the placer's solution, not the banks alone,
sets the lanes' places (run 031).
