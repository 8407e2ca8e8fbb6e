.. ============================================================================
.. 025_release11_signoff_fail.rst : first sign-off of release 1.1, port buffer lost
.. ============================================================================

Run 025: first whole sign-off of release 1.1
============================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``a65f5f1`` (the RTL frozen at ``9516fb8``), into empty build folders, 4
cores for the sign-off command, 50 minutes. The design carries the device
pass and the output alongside the sections, the counting ring enumeration
and the padded output tables.

2 Result
--------

The verdict is SIGNOFF FAIL on one item of the electrical check. Every
other check passed, the goals failed only on the two open step budgets, and
the project's own checks passed, 5 of 5::

    FAIL  electrical   18 of 19 items passed, 834 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: load_tvalid
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The setup repair of the placement stage had removed the buffer that
``buffer_ports`` put on ``load_tvalid``, so the port drove four gates
directly from 9_repair on. The repair removes 2,111 buffers on this netlist,
and which ones it takes moves with the netlist; the trial build of the same
RTL before the padded tables kept that buffer. The flow now sets the 403
port buffers dont_touch before the repair (commit ``c8528de``). On the
layout of that flow the electrical and slack checks passed, 19 of 19 and 36
of 36, with setup +34.5 ps at SS and hold +4.9 ps at FF
(``signoff run signoff/nsv.toml --only electrical,slack``).

3 Figures
---------

.. table:: Run 025 against release 1.0

   ==============================  ================  ================
   Figure                          Run 021           Run 025
   ==============================  ================  ================
   Setup slack, func SS            +38.0 ps          +38.6 ps
   Hold slack, func FF             +8.5 ps           +5.6 ps
   Cells after synthesis           97,084            98,834
   Cell area                       15,578 um2        15,878 um2
   Wire length                     818,874 um        898,894 um
   Static IR drop                  2.23%             2.27%
   Power, workload (estimate)      59.4 mW           65.6 mW
   Quiet step, worst case          260 cycles        262 (conducting)
   Event step, worst case          1,017 cycles      1,032 (conducting)
   Coverage, lines and branches    97.3%, 96.3%      97.5%, 96.4%
   Mutants                         29 of 30, 17/20   30 of 30, 19/20
   ==============================  ================  ================

The recorded figures of this run were not committed, since the run failed.
The worst cases of release 1.1 are harder than those of run 021 (the
conducting and sep8_open cases were added), so the step figures do not
compare directly: sep8_devices went from 260 and 1,017 to 245 and 983.
