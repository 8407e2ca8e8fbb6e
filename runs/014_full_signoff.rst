.. ============================================================================
.. 014_full_signoff.rst : whole sign-off of the routed three-lane block
.. ============================================================================

Run 014: whole sign-off of the routed three-lane block
======================================================

1 Run
-----

``make signoff`` was run with the build folders emptied first, on the RTL
of commit 98f0de2 (three lanes). It synthesized the block, ran every layout
stage through the ECO, streamed the GDS, wrote the pictures and the hand-off
views, and then ran the whole sign-off with 4 cores, followed by the
project's own checks. Synthesis and layout gave the same database as run
012, figure for figure. The target took 47 minutes, of which the sign-off
took 42.

2 Result
--------

The sign-off's verdict was SIGNOFF FAIL, with 24 checks passed, four
failed, one open and five not applicable. The outcome of each check that
did not pass is listed below.

============ ======= ======================================================
Check        Result  First line of the report
============ ======= ======================================================
structure    fail    ``unread_input: load_tuser[1]``
crossings    fail    ``u_ring.core_in_reset (clk) to
                     u_ring.u_core_reset_sync.stage1 (ring_clk)`` has no
                     entry, and ``u_ring.reset_state*`` matches nothing
gatesim      fail    ``test=arith`` fails on the synthesized and on the
                     final netlist alike (``case specials step 0 beat 9``)
record       error   ``runs/signoff.csv has no row for nsv``
goals        open    ``bench_max_event_step_cycles: 1191 (at most 960)``
============ ======= ======================================================

The layout, timing and deck checks all passed. Their figures are listed
below.

===================================== ==================================
Figure                                Value
===================================== ==================================
Setup slack, func, SS / TT / FF       +34.3 ps / +219.3 ps / +284.2 ps
Hold slack, func, SS / TT / FF        +19.1 ps / +13.5 ps / +6.8 ps
Clock latency (mean, clk, SS)         242.7 ps
Clock skew                            27.9 ps
Port skew                             15.4 ps
Clock slew at TT                      33.2 ps (limit 60 ps)
Router violations                     0
DRC markers beyond the stock ones     0 (45,397 stock markers)
LVS                                   pass, SRAMs as black boxes
Static IR drop, VDD / VSS             1.81 % / 1.71 % (limit 2.5 %)
Power, workload at TT                 58.6 mW
Placed cells                          103,428
Wire length                           788,303 um
===================================== ==================================

The project's own checks all passed: check-floorplan, check-fanout,
reset-xcheck (3 of 3) and scan-shift (32 of 32 chains, 5 of 5 faults).

3 Diagnosis
-----------

None of the four failures comes from the layout. ``load_tuser[1]`` is an
input port that the RTL never reads. The register that carries the core's
reset state into the ring is now named ``core_in_reset``, so the
configuration's synchronizer entry ``u_ring.reset_state*`` no longer
matches it. The arithmetic test fails on the synthesized netlist as well
as on the routed one, so the difference lies between the RTL and its
synthesis, not in the layout. The record check wants a committed row of
``--record``.

4 Not checked
-------------

Figures on SRAM paths are estimates, since the SRAM views are typical
only. The SRAMs have no layout in the kit, so LVS and DRC see them as their
LEF pins. The hand-off Liberty views were written but not read back into a
top-level timing run.
