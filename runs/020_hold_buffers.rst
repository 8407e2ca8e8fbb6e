.. ============================================================================
.. 020_hold_buffers.rst : hold buffers by endpoint class, scan order by gate
.. ============================================================================

Run 020: hold buffers by endpoint class, scan order by clock gate
=================================================================

1 Cause
-------

Run 012 counted 2,737 hold buffers, and the routed block of run 018 holds
2,456 on 18,212 flops. That block was timed at FF with the sign-off
parasitics (``make hold-record`` with ``FLOW_DIR`` and ``PARASITICS_DIR`` on
the run 018 build), and each hold buffer was given the class of the endpoint
whose worst hold path passes it. The classes are listed below.

.. table:: Hold buffers of run 018 by endpoint class

   =================  =======  ==================  =========
   Endpoint class     Buffers  Endpoints buffered  Endpoints
   =================  =======  ==================  =========
   Scan input         1,681    1,459               18,212
   SRAM pin           369      253                 624
   Port register      352      241                 438
   Functional data    54       39                  17,766
   All                2,456    1,999               37,182
   =================  =======  ==================  =========

Two thirds of the buffers sit on scan hops. The chains were stitched as one
snake by location over every core flop, so a chain ran in and out of the
six clock-gate branches (three lanes, event unit, reciprocal, load port)
and the free branch. A hop inside one branch shares most of its clock path,
which the pessimism removal credits. A hop between branches parts near the
root, so it carries the 5% derate on both branch paths as well as the skew
between them. The hold window (required time less the launch clock arrival)
shows it.

.. table:: Scan hops of run 018 by clock branch

   ==================  =====  =============  =======  =================
   Launch and capture  Hops   Hops buffered  Buffers  Hold window (ps)
   ==================  =====  =============  =======  =================
   Same leaf buffer    9,563  11             15       13.9
   Same clock gate     6,948  104            113      18.3
   Across clock gates  1,669  1,336          1,536    32.9
   ==================  =====  =============  =======  =================

The SRAM pins take 369 buffers, most of them on write data. The banks of
lanes 1 and 2 are clocked at about 185 ps, 53 ps after the registers that
write them (132 ps), because each SRAM buffer drives a long wire to the pin
edge through the halo (run 012). The port registers take 352, because every
input has a minimum delay of 0 at the mean clock arrival, so a register
clocked after the mean must be reached later than its own clock plus the
hold time, 8 ps of uncertainty and the 10 ps hold margin. The load port's
64 data registers take three buffers each.

2 Fix
-----

The scan stitch now runs the snake over the flops of each clock gate in
turn, so a chain crosses a branch only where one gate's flops end. Nothing
else changed. The SRAM and port classes were left as they are. An earlier
SRAM clock would take setup from the bank read paths, and the port delays
are the interface budgets.

The block was synthesized and laid out again from this commit in a build of
its own (``make final FLOW_DIR=build/flow SYNTH_DIR=build/synth``, 4 cores),
and both layouts were timed with the flow's own extraction (``14_fill.spef``)
for a like comparison. The repair logs show the difference::

    run 018  cts           Inserted 1183 hold buffers.
    run 018  global_route  Inserted 1206 hold buffers.
    run 020  cts           Inserted 442 hold buffers.
    run 020  global_route  Inserted 518 hold buffers.

3 Result
--------

The figures of the two layouts are listed below. The class counts come from
``make hold-record``, the slacks from the ECO stage's report.

.. table:: Run 018 layout against run 020 layout

   ==================================  ==============  ==============
   Figure                              Run 018         Run 020
   ==================================  ==============  ==============
   Hold buffers                        2,456           1,059
   On scan inputs                      1,681           240
   On SRAM pins                        370             404
   On port registers                   352             359
   On functional data                  53              56
   Scan hops across clock gates        1,669           6
   Scan hop length, total              39,301 um       43,701 um
   Longest scan hop                    46.7 um         269.3 um
   Setup WNS, SS                       +29.1 ps        +32.3 ps
   Hold WNS, FF                        +9.9 ps         +7.9 ps
   Cell area (no fill, decap, taps)    15,229 um2      15,069 um2
   Wire length, signal nets            803,449 um      790,619 um
   Router violations                   0               0
   ==================================  ==============  ==============

The scan shift check (``make scan-shift``) passed on all 32 chains of the
run 020 netlist, and the floorplan check passed. Setup slack did not drop,
so the change is kept. The hold slack at FF is 2 ps lower, still above zero
after the ECO stage, whose repair holds no margin.

4 Not checked
-------------

The whole sign-off, the equivalence check and the hand-off views were not
run on the run 020 layout, so its sign-off hold slack (with the sign-off's
own extraction) is not known. Figures on SRAM paths rest on the typical-only
SRAM views and are estimates. The shift-mode constraints were not timed on
either layout, so the 269 um hop, where one gate's flops hand over to the
next in a chain, was checked by the scan shift simulation alone.

5 Run 021
---------

The release layout of run 021 (final RTL, whole sign-off on commit
``16710b4``) keeps the chains ordered by clock gate. Its routed block was
timed at FF with the sign-off parasitics (``make hold-record`` with
``FLOW_DIR`` and ``PARASITICS_DIR`` on the run 021 build). It holds 1,609
hold buffers on 18,309 flops, and only 6 scan hops cross a clock gate, one
of them buffered. The breakdown is listed below.

.. table:: Hold buffers of run 021 by endpoint class

   =================  =======  ==================  =========
   Endpoint class     Buffers  Endpoints buffered  Endpoints
   =================  =======  ==================  =========
   Scan input         215      204                 18,309
   SRAM pin           747      288                 624
   Port register      625      276                 377
   Functional data    22       9                   17,924
   All                1,609    781                 37,376
   =================  =======  ==================  =========

The scan class stays small, and the SRAM pins and port registers now take
85% of the buffers. The solution store alone takes 462 and the two schedule
macros 327, since their pins are clocked 53 to 92 ps after the registers
that write them. On the ports, ``gate_tdata`` takes 321 and ``load_tdata``
300. The worst hold slack is +8.5 ps at FF, on a scan input in lane 2's
multiplier. The figures on SRAM pins rest on the typical-only SRAM views
and are estimates.
