.. ============================================================================
.. 051_release16_signoff.rst : whole sign-off of release 1.6
.. ============================================================================

Run 051: whole sign-off of release 1.6
======================================

1 Run
-----

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit ``ed34bcc`` into empty build folders. It built release 1.6 once,
from synthesis to the GDS and the hand-off views, ran the whole sign-off of
``signoff/nsv.toml`` (960 MHz) and of ``signoff/nsv1050.toml`` (1.05 GHz)
on that one build, and then the project's own checks. It started at 09:03
and ended at 11:05 (122 minutes). The records below were made from the
same build with ``make hold-record``, ``make leakage-record``, ``make
clone-record``, ``make power-record``, ``make wire-record``, ``make
picture-units`` and ``make timing-classes`` (endpoints below +150 ps, at
952.3 and 1041.6 ps), on the sign-off's extracted parasitics.

Two earlier whole runs of release 1.6 were stopped. The first (commit
``93a088c``) gave ``nsv`` SIGNOFF FAIL on the wire length goal alone
(857,050 um), and its lanes stood out of their banks' order, lane 0 61.7 um
from its bank. The second (commit ``6051b5c``) placed the banks in the order
1, 0, 2 that the first had shown, but its netlist, 29 constant flops a lane
smaller, took the lanes in the order 0, 1, 2 and left lane 1 53.5 um from
its bank. Global placement now moves the banks into the lanes' order
(commit ``dd74346``), and in this run it found the order 0, 1, 2 and moved
no bank.

2 Result
--------

.. table:: Verdicts of run 051

   ===================  ================================================================
   Run                  Verdict
   ===================  ================================================================
   ``nsv`` (960 MHz)    SIGNOFF OPEN: 28 passed, goals open on the routed wire length alone
   ``nsv1050``          SIGNOFF OPEN: 28 passed, goals open on the routed wire length alone
   Own checks           7 of 8 passed: pins, lane distance, fanout, reset, hand-off, scan shift and the compatibility run; the floorplan check missed
   ===================  ================================================================

Both step budgets are met, so their pending rows were removed, and the
goals check fails only the routed wire length, which stands in
``signoff/pending``::

    OPEN  goals        11 of 12 items passed, 0 s
            fail wire_length_um: 8.7281e+05 (at most 8.5e+05)
    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed 7 of 8. The floorplan check missed one
rule on the clock tree stage's DEF, which section 7 answers::

    MISS macros: bank u_lane1.u_bank.u_macro stands between lane 1 and the working vector
    check_floorplan: FAIL, 1 misses
    failed: check-floorplan
    9 passed, 1 failed

The scan shift simulation passed every chain (32 chains, 18,283 flops, 669
cycles), and the compatibility run passed at both levels (1.19 s and 1.41 s
of RTL simulation).

3 Release 1.6 against release 1.5
---------------------------------

.. table:: Main figures, run 044 against run 051

   ==================================  ==============  ==============
   Figure                              Run 044         Run 051
   ==================================  ==============  ==============
   Worst quiet step, bench             262 cycles      238 cycles
   Worst event step, bench             1,032 cycles    952 cycles
   Setup at SS, 960 MHz                +116.9 ps       +118.1 ps
   Setup at SS, 1.05 GHz               +27.6 ps        +28.8 ps
   Hold at FF                          +12.7 ps        +13.1 ps
   Hold buffers                        1,496           1,111
   Cells after synthesis               96,516          96,511
   Routed wire length                  787,006 um      872,812 um
   Power at TT, 960 MHz (estimate)     45.5 mW         45.3 mW
   IR drop VDD, VSS at 960 MHz         0.555%, 0.590%  0.557%, 0.589%
   Leakage at SS (estimate)            1.88 mW         2.13 mW
   SLVT share, register fanout         8.0%, 21        7.1%, 19
   Lanes to banks                      27.4, 20.3,     18.4, 21.7,
                                       11.6 um         32.9 um
   Coverage, lines and branches        99.7%, 99.6%    99.7%, 99.6%
   Sign-off draw                       30 of 30,       30 of 30,
                                       19 of 20        19 of 20
   RTL simulation, 12 runs             12.4 s          10.8 s
   ==================================  ==============  ==============

The sign-off draw catches mutant 1, which survived the first draw of run
049, with the product_bits case. The setup figure at 960 MHz is the
reciprocal's digit loop, as in release 1.5.

4 Slack by path class
---------------------

``make timing-classes`` at 952.3 ps, endpoints below +150 ps:

.. table:: Worst setup slack by class at 952.3 ps (run 051)

   =======================================  ================  ================
   Class                                    Endpoints listed  Worst slack (ps)
   =======================================  ================  ================
   reciprocal digit loop                    115               +28.8
   event unit adder                         60                +38.0
   lane 0, 2, 1 FMA add 1                   32, 34, 20        +38.7, +40.3, +43.5
   lane forward to multiply 1               216               +44.7
   lane 2, 0, 1 FMA align                   75, 73, 75        +48.7, +49.2, +56.7
   port, gate                               114               +55.8
   lane 2, 1, 0 FMA multiply 1              2, 2, 5           +64.2, +73.7, +74.7
   working vector ports                     381               +66.0
   =======================================  ================  ================

At 1041.6 ps every class keeps more than +118 ps, the forward +134.0 ps.
The forward, its own class since release 1.6, keeps +44.7 ps at the faster
grade, and multiply 1 more than +64 ps, so the split of run 047 holds on
the final layout.

5 Hold by path class
--------------------

``make hold-record`` on the routed DEF and the sign-off's FF parasitics:

.. table:: Hold buffers by path class

   ================  =====================  =====================
   Class             Release 1.5 (run 041)  Release 1.6 (run 051)
   ================  =====================  =====================
   Scan hop          547                    165
   SRAM input        283                    209
   Port              630                    727
   Other functional  36                     10
   All               1,496                  1,111
   ================  =====================  =====================

Of the 165 buffers on scan hops, 148 lie on hops between flops of one leaf
buffer, 17 on hops between leaves of one clock gate, and none across
gates, against 449 between leaves of one gate in run 041. The port class
grew by 97, because the ECO stage now repairs the input ports against the
reference pin that the extracted block gives (commit ``efce30d``). The
worst hold slack is +13.1 ps, on a scan hop of the reciprocal.

6 Wire length
-------------

The routed wire length of 872,812 um misses the goal of 850,000 um.
``make wire-record`` gives it by unit:

.. table:: Routed wire by unit, release 1.5 against release 1.6

   ================  ===========  ===========
   Unit              Run 044      Run 051
   ================  ===========  ===========
   u_vector          214,586 um   252,859 um
   u_event           166,570 um   186,318 um
   Lanes 0 to 2      300,909 um   319,989 um
   All               787,006 um   872,812 um
   ================  ===========  ===========

The event unit's RTL did not change, yet its nets grew, and on the first
release 1.6 build the nets of the repair's buffers carried 334,868 um
against 241,303 um in run 044. The cause was not found. A denser target of
0.70 for global placement gave 898,305 um on a trial build, so it was not
kept.

7 Bank column after the run
---------------------------

The project's floorplan check of this run found bank 1 nearer the working
vector than lane 1's registers (its pin edge at 67.4 um from the vector's
register centre, the registers at 74.4 um), and CI's flow check on commit
``ed34bcc`` failed on the same miss. The lanes of the release 1.6 netlist
gather between 25 and 90 um from the south, so the column of banks was
brought down from the lower 92% of the core to the lower 60% (commit
``3c3c1c8``). That layout was built through the flow and the sign-off's
timing group in a folder of its own::

    make final
    signoff run -j 4 signoff/nsv.toml --only timing --out build/signoff/final_nsv
    signoff run -j 3 signoff/nsv1050.toml --only timing --out build/signoff/final_nsv1050

.. table:: Final bank column against run 051

   ===============================  ====================  ====================
   Figure                           Run 051 (92%)         Final column (60%)
   ===============================  ====================  ====================
   Floorplan check                  1 miss (bank 1)       pass
   Lanes to banks                   18.4, 21.7, 32.9 um   22.7, 15.9, 38.1 um
   Setup at SS, 960 MHz             +118.1 ps             +113.7 ps
   Setup at SS, 1.05 GHz            +28.8 ps              +24.4 ps
   Hold at FF                       +13.1 ps              +11.5 ps
   Routed wire length               872,812 um            880,536 um
   ===============================  ====================  ====================

Every slack item of the timing group passed at both levels. The other
checks of the sign-off were not run on that layout.

8 Not checked
-------------

The release runs (``--release``) of both levels were not run, for lack of
time in the session. The draws with seeds 2 to 4 are those of run 049 and
were not repeated on this commit. No fault coverage of the scan chains was
computed. The DRC deck reads 66 of the die's 330 windows. Power, leakage,
IR drop and every SRAM-path figure rest on typical-only SRAM views and are
estimates.
