.. ============================================================================
.. 026_release11_signoff.rst : whole sign-off of release 1.1, verdict OPEN
.. ============================================================================

Run 026: whole sign-off of release 1.1
======================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``069866c``, into empty build folders, 4 cores for the sign-off command, 48
minutes. It repeats run 025 with the port buffers kept through timing repair
(commit ``c8528de``). The RTL is that of ``9516fb8``. Later commits change
only documents, records and the text of the pending rows.

2 Result
--------

The verdict is SIGNOFF OPEN. Every check passed or had nothing to judge, and
the goals failed only on the two step budgets that stand in the pending
list. The project's own checks passed, 6 of 6 (the sign-off command and
check-floorplan, check-fanout, reset-xcheck, check-handoff and
scan-shift)::

    PASS  electrical   19 of 19 items passed, 988 s
    PASS  slack        36 of 36 items passed, 991 s
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The one survivor of the mutant draw, 98 (bit 4 of the solution fetch
counter), is shown equivalent within the specified configuration in the
testbench document. The routed picture, the unit picture and the clone
record were drawn again from this build (``make picture``,
``make picture-units``, ``make clone-record``), and the hold record was
read from it (``make hold-record``).

3 Figures
---------

.. table:: Run 026 against release 1.0

   ==============================  ================  ================
   Figure                          Run 021           Run 026
   ==============================  ================  ================
   Setup slack, func SS            +38.0 ps          +34.5 ps
   Setup slack, func FF            +240.1 ps         +268.7 ps
   Hold slack, func FF             +8.5 ps           +4.9 ps
   Hold slack, func SS             +23.8 ps          +22.4 ps
   Cells after synthesis           97,084            98,834
   Cell area                       15,578 um2        15,875 um2
   Utilization at the floorplan    54.0%             54.5%
   Wire length                     818,874 um        905,113 um
   Static IR drop                  2.23%             2.27%
   Power, workload (estimate)      59.4 mW           65.5 mW
   Clock skew, insertion (clk SS)  43.7 ps, 249 ps   38.8 ps, 229 ps
   SLVT share                      5.3%              5.7%
   Register fanout                 23                23
   Scan chains, longest            32, 586           32, 593
   Hold buffers                    1,609             1,380
   Coverage, lines and branches    97.3%, 96.3%      97.5%, 96.4%
   Mutants                         29 of 30, 17/20   30 of 30, 19/20
   Hand-off clock-to-output ratio  0.69              0.68
   Flat timing, func SS and FF     +31.6 / +8.6 ps   +27.6 / +8.6 ps
   DRC beyond stock markers, LVS   0, pass           0, pass
   ==============================  ================  ================

The step budgets of the goals are taken on harder cases than in run 021.
The worst quiet and event steps are those of conducting (262 and 1,032
cycles); sep8_devices, which set the figures of run 021 (260 and 1,017),
now takes 245 and 983, and sep7_devices meets both budgets (225 and 927).
The power rose by 10%, with the wire length 11% longer and the device pass
now active during every solve. The worst hold slack, +4.9 ps at FF, is at
a write data pin of lane 0's bank. Figures on SRAM paths and the power rest
on the typical-only SRAM views and are estimates.
