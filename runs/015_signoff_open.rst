.. ============================================================================
.. 015_signoff_open.rst : whole sign-off after the mended configuration
.. ============================================================================

Run 015: whole sign-off, verdict OPEN
=====================================

1 Run
-----

The whole sign-off was run again on the layout of run 014 (RTL of commit
``98f0de2``, three lanes, built in ``build/flow_full``), with the
configuration and the specials case of commit ``707e3a3``, 4 cores, and
``--record``, which wrote ``runs/signoff.csv``. It took 37 minutes.

2 Result
--------

The verdict is SIGNOFF OPEN: 27 checks passed, six were not applicable
(frozen, antenna, rebuilt, levels, faults, and record, which wrote its
figures), and the goals check is open on the listed miss::

    fail bench_max_event_step_cycles: 1191 (at most 960)

The three failures of run 014 are gone. The structure check reads the
reserved input from its [[allow]] entry, the crossings check finds the
core's reset state under its name, and every gate-level run passes from
three random starts and from all ones. The main figures are listed below.

===================================== ==================================
Figure                                Value
===================================== ==================================
Setup slack, worst mode and corner    +34.3 ps
Hold slack, worst mode and corner     +6.8 ps
Cells after synthesis                 93,225
Cell area (no fill, decap, taps)      15,147 um2
Die and core area                     30,740 and 29,212 um2
Wire length, signal nets              788,303 um
Power, workload                       58.6 mW
Timed endpoints                       74,338
Exceptions and excepted endpoints     30 and 220
===================================== ==================================

Every figure on an SRAM path rests on the typical-only SRAM views and is an
estimate. The DRC deck ran on 66 of the die's 330 windows, as the sign-off
command chooses by default.

3 Open
------

Only the event-step goal stays open. Its cause is in the reference model's
notes: the elimination of the 192-entry separator patterns has a critical
path of 343 cycles, so a step with two eliminations and two solves exceeds
960 cycles whatever the schedule.
