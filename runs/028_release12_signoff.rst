.. ============================================================================
.. 028_release12_signoff.rst : whole sign-off of releases 1.1 and 1.2, ECO record
.. ============================================================================

Run 028: whole sign-off of release 1.1 and its ECO, release 1.2
===============================================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``8a63b6a``, into empty build folders, 4 cores for the sign-off command,
114 minutes in all. make built release 1.1 from synthesis to GDS and its
hand-off views, then the ECO of release 1.2 on that routed database
(``make eco-final``) and the ECO's hand-off views, and ran the sign-off of
``signoff/nsv.toml`` and of ``signoff/nsv-eco1.toml``, each followed by
the project's own checks on its build. The release 1.1 RTL is that of
``9516fb8``. Release 1.2 is that RTL with ``eco/rtl.patch``, and its bench,
model and cases are those of the checkout with ``eco/tests.patch``.

2 Result
--------

Both verdicts are SIGNOFF OPEN on the two step budgets alone, and the
project's own checks passed on both builds, 12 of 12 with the two sign-off
runs::

    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       7 of 7 items passed, 371 s
            note: placement: frozen.except allows 593 changes
            note: clock_tree: frozen.except allows 101 changes
    OPEN  goals        5 of 7 items passed, 0 s
            fail bench_max_quiet_step_cycles: 262 (at most 240)
            fail bench_max_event_step_cycles: 1032 (at most 960)
    SIGNOFF OPEN nsv-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
    12 passed, 0 failed

The release 1.1 build is the database of run 026 again: every recorded
figure of ``nsv`` is unchanged, so the record file kept its rows. The
goals of the ECO held: 1,503 cells added (at most 1,700), none moved (at
most 0) and 3,315 nets rerouted (at most 3,600). The frozen check found
every start cell in place and the ports, pins, pin order, outline and
clock tree unchanged, apart from the 593 removed cells and the 101 clock
tree additions that the frozen table lists. Equivalence of the ECO's final
netlist with the patched synthesis (equiv) and with the patched RTL (rtl)
was proved.

3 ECO stage
-----------

The netlist comparison found 95 new registers and 183 registers whose next
state changed, and copied their cones, 1,234 gates, into the routed
database. It judged 15 more sinks in the event unit, the reciprocal and the
output port unchanged, since their leaves differ only where flipping a
leaf changes no value::

    registers added                    95
    sinks changed                     278
      by new                           95
      by leaves                        85
      by values                        98
    sinks with redundant leaves        15
    gates copied                     1234

The stage then removed the 593 gates left dead, gave the new registers six
clock leaf buffers and stitched them onto chains 0 and 1, placed and
repaired the new cells with every start cell fixed, and routed the changed
nets in two rounds. No spare cell served: the 33 spare groups hold 17
plain flops and 330 gates against the patch's 95 scan flops and 1,234
gates. The stage took 86 s and 3.7 GB, and ``make eco-final`` about two
minutes with the synthesis of the patched copy. The layout tool's own
timer read +9.2 ps of setup at SS after the stage, on the new LATE_COUNT
incrementer.

.. table:: Size of the ECO, run 028

   ===========================  =======
   Figure                       Value
   ===========================  =======
   Cells added                  1,503
   Cells removed                593
   Cells resized                0
   Cells moved                  0
   Nets rerouted (sign-off)     3,315
   Fill cells added, removed    932, 1,794
   Spare cells used             0
   Registers added              95
   ===========================  =======

The 1,503 cells are the 1,234 copied gates, the 95 registers, 6 clock leaf
buffers, 1 inverter that keeps chain 0's inverter pairs and about 167
repair buffers. ``doc/images/nsv_eco.png`` marks them: most lie in the
south half of the die, between and beside the SRAM macros there.

4 Figures before and after
--------------------------

The table below sets release 1.2 against release 1.1, both from this run.

.. table:: Run 028, release 1.1 against release 1.2

   ==============================  ================  ================
   Figure                          Release 1.1       Release 1.2
   ==============================  ================  ================
   Setup slack, func SS            +34.5 ps          +31.9 ps
   Setup slack, func FF            +268.7 ps         +267.6 ps
   Setup slack, shift SS           +781.9 ps         +772.3 ps
   Setup slack, shift FF           +919.8 ps         +917.0 ps
   Hold slack, func and shift SS   +22.4 ps          +22.4 ps
   Hold slack, func and shift FF   +4.9 ps           +8.2 ps
   Cells after synthesis           98,834            99,220
   Placed cells                    110,228           111,138
   Cell area                       15,875 um2        15,973 um2
   Wire length                     905,113 um        931,796 um
   Static IR drop                  2.27%             2.25%
   Power, workload (estimate)      65.5 mW           65.4 mW
   Clock skew, insertion (clk SS)  38.8 ps, 229 ps   38.6 ps, 230 ps
   Port skew                       10.6 ps           17.9 ps
   Coverage, lines and branches    97.6%, 96.6%      97.6%, 96.6%
   Mutants                         30 of 30, 19/20   30 of 30, 19/20
   Register fanout                 23                23
   Scan chains, longest            32, 593           32, 680
   Hand-off clock-to-output ratio  0.68              0.68
   Flat timing, func SS and FF     +27.6 / +8.6 ps   +9.4 / +8.6 ps
   DRC beyond stock markers, LVS   0, pass           0, pass
   ==============================  ================  ================

The worst setup path of release 1.2 is the new LATE_COUNT incrementer
(``late_count[1]`` to ``late_count[30]``, +31.9 ps). The worst hold path
of release 1.1 ran from ``u_load.write_data[56]``, one of the registers
whose cone the ECO replaced, to lane 0's bank. After the ECO the worst is
+8.2 ps on a scan path of the event unit's adder. The port skew grew
because the new registers on their own leaf buffers take the latest clock
arrival, and stays within the sign-off's limit. The wire length grew by
3%. The flat timing of the
hand-off check reads the layout tool's extraction with the viewer's timer,
and gives +9.4 ps at SS on the LATE_COUNT path where the sign-off reads
+31.9 ps. The SLVT share of the ECO's routed DEF is 7.1% (check-fanout),
which is not comparable with the 5.7% that check-fanout reads on the
placed DEF of release 1.1. Figures on SRAM paths and the power rest on
the typical-only SRAM views and are estimates.

5 Not checked
-------------

The DRC deck of the sign-off read 66 of the die's 330 windows in each of
the two runs, so not every ECO cell lay under it. The antenna check had
nothing to judge in either run. The retry of a detailed route that stops
on a pin without access is in the stage but did not run. The planted
faults of the release 1.2 build that are marked for a release were not
run here (run 029).
