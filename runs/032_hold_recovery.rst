.. ============================================================================
.. 032_hold_recovery.rst : hold margin on the routed block, release 1.3
.. ============================================================================

Run 032: hold margin on the routed block
========================================

1 Cause
-------

Release 1.2 closed hold at FF with +8.2 ps, and the folded base build of the
release 1.3 RTL (commit ``fdedaba``, sign-off run ``base``, slack and
electrical groups) closes it with +9.0 ps, both on a scan hop of the event
unit's adder::

    hold/func/FF  0.009021 ns  u_event.u_fadd.first[28]/QN to u_event.u_fadd.first[4]/SI

The goal of release 1.3 is +10 ps in every mode. The worst hops run
between near flops on two leaf buffers of one clock gate. On the worst path
of release 1.2 the capture clock reached its pin 22.6 ps after the launch
clock, of which 16.5 ps came back as common path, and the hop's wire added
0.1 ps. Of its unbuffered scan hops below +13 ps, 154 of 179 cross leaf
buffers, at a median length of 1.7 um. The repairs after the tree and
after global routing hold a margin of 10 ps on estimated wires, and the ECO
stage ran its repair only where hold failed outright, so the routed block
kept whatever the extraction gave.
The layout tool's extraction read +9.4 ps where the sign-off read +9.0 ps.

The hold buffers of each build were counted in the routed DEF by the
repair's name prefix and classed by the path class of the worst hold path
through them (``make hold-record`` with the sign-off's FF parasitics and the
functional constraints). The record of release 1.2 was taken on its kept
build of run 028.

.. table:: Hold buffers and worst hold slack at FF by path class

   ================  ===========  ===========  ===========  ===========  ===========  ===========
   Path class        Release 1.2  Release 1.2  Folded base  Folded base  Run 032      Run 032
                     buffers      worst (ps)   buffers      worst (ps)   buffers      worst (ps)
   ================  ===========  ===========  ===========  ===========  ===========  ===========
   Scan hop          232          +8.2         270          +9.0         303          +11.2
   SRAM input        456          +14.8        288          +15.2        288          +15.2
   Port              701          +9.9         536          +10.0        539          +12.7
   Other functional  39           +9.3         33           +14.3        33           +14.4
   All               1,428        +8.2         1,127        +9.0         1,163        +11.2
   ================  ===========  ===========  ===========  ===========  ===========  ===========

The worst endpoints of run 032 are ``u_lane2.u_fma.multiply1_sum[35]/SI``
(scan hop), ``u_lane1.u_bank.u_macro/wdata_in[33]`` (SRAM input),
``u_ring_reset_sync.stage1/SI`` (port, from ``scan_in[0]``) and
``u_event.u_a[0][0]/D`` (other functional). Release 1.2 counts 1,428 hold
buffers in its routed DEF, 48 more than the 1,380 of release 1.1, since
its ECO ran hold repairs of its own. The SRAM pins are still clocked 30 to
56 ps after the registers that write them (median clock arrivals: banks
184 to 193 ps, other macros 169 to 171 ps, writers 136 to 139 ps), and the ports ``gate_tdata`` and ``load_tdata`` take 414 buffers.
Neither class sets the worst slack. Figures on SRAM paths rest on the
typical-only SRAM views and are estimates.

2 Fix
-----

The ECO stage now repairs hold on the extracted routed block whenever the
worst hold slack is below ``eco_hold_margin`` (12 ps), and aims at that
margin. A margin of 12 ps leaves 2 ps for the gap between the layout
tool's extraction and the sign-off's. The router's repair also pads ends
that already meet a positive margin, which took 1,405 buffers in a first
try (build ``flow_eco12``, 2,532 buffers in all). The tool include now
passes the option that turns this padding off, and the same try then
inserted 36 buffers. Every cell but the new and resized ones stays where it
was, and the changed nets are routed again with no router violation.

3 Result
--------

Sign-off run ``eco12`` (slack and electrical groups, 36 of 36 and 19 of 19
items passed) judged the routed block of commit ``8e1c65d``. The slacks by
mode and corner are listed below.

.. table:: Sign-off slack by mode and corner, runs base and eco12

   ===================  ==========  ==========
   Figure               Base        Run 032
   ===================  ==========  ==========
   Hold, func FF        +9.0 ps     +11.2 ps
   Hold, shift FF       +9.0 ps     +11.2 ps
   Hold, func TT        +14.5 ps    +18.2 ps
   Hold, shift TT       +14.5 ps    +18.2 ps
   Hold, func SS        +21.0 ps    +25.2 ps
   Hold, shift SS       +21.0 ps    +25.2 ps
   Setup, func SS       +36.0 ps    +36.0 ps
   Setup, func TT       +224.5 ps   +224.5 ps
   Setup, func FF       +281.6 ps   +282.2 ps
   Setup, shift SS      +832.6 ps   +832.6 ps
   Hold buffers         1,127       1,163
   Wire length (route)  818,084 um  818,084 um
   ===================  ==========  ==========

The wire length is the detailed router's total before the ECO stage. The
floorplan check passed (32 chains, longest 595) and the scan shift check
passed on all 32 chains with its five planted faults caught.

4 Tried and not kept
--------------------

A scan order with a minimum hop of 4 um was tried in build ``flow_hop4``.
The walk along each clock gate's snake took the next flop at least 4 um
away among the next eight, and came back for the flops that it passed
over. It lowered the hold buffers that the repairs after the tree and after
global routing inserted from 1,128 to 988,
but the worst hold slack on the layout tool's extraction fell from +9.4 ps
to +8.0 ps, now on a data pin (``u_gate_in.out_data[32]/D``). The placed
scan hops grew from 44,974 um to 56,050 um and the routed wire length from
818,084 um to 855,405 um, against the release goal of 850,000 um. The
scan order was left as it was. In the release 1.2 record, hops of 8 um or
more never fell below +14.7 ps, but a minimum hop that long would add
about 120,000 um of scan wire.

The hold record was also timed with the shift-mode constraints. The
viewer's timer passes no clock edge through a clock gate whose test enable
is held high, so only 13,324 of the 37,942 endpoints were timed, and the
record stays with the functional mode. The sign-off gives the shift-mode
slack above.

5 Not checked
-------------

The whole sign-off, the equivalence check, the hand-off views and the power
and IR checks were not run on this layout. The ECO stage changes only
buffers on hold paths, so the sign-off's power figure can rise by the 36
buffers' share.
