.. ============================================================================
.. 050_hold_scan_order.rst : scan chains ordered again after the clock tree
.. ============================================================================

Run 050: scan chains ordered again after the clock tree
=======================================================

1 Cause
-------

The routed block of release 1.4, which release 1.5 shares, holds 1,496 hold
buffers against a goal of fewer than 1,380 (run 041, section 5). The scan
hops take 547 of them, and 449 of those lie on hops between two leaf
buffers of one clock gate. The chains are stitched after global placement,
when the clock gates exist but their leaves do not, so the stitch keeps the
flops of one gate together and orders them by location. On the release 1.5
placement 7,244 of the 18,560 hops change leaf. Such a hop sees the skew
and the derated clock paths of two leaf branches, and its hold window has a
median of 18.9 ps against 14.2 ps within one leaf.

2 Fix
-----

The clock tree stage now orders the chains again once its trees stand and
before any repair (``flow/scripts/scan_order.tcl``, sourced by
``cts.tcl``). The flops of each clock are taken in a walk of its tree from
the clock port. At each net the walk takes the flops on it, nearest first,
and then the branch nearest to the last flop, so every leaf is one run of a
chain and the leaves of one parent buffer follow each other. Each clock
keeps its chains, ports and the length limit. A chain is cut at a leaf or
gate boundary within 16 flops of an even share, and each synchronizer's
second stage still follows its first.

The repeaters that placement repair put on the old hops are removed, except
those beside their source flop, which keep a scan load off an output that
setup needs and serve the new hop of that flop. A new hop joins the net of
its flop's value whose driver lies nearest, and a hop longer than 10 um
starts with a buffer of its own beside that driver (``scan_hop_reach``).
The stage writes the chain record ``scan_chains.tsv`` and ``11_cts.def``.
The floorplan check and the scan shift check now read the clock tree
stage's DEF and netlist (``11_cts.v``), the first views with the final
order, and CI's layout runs through the clock tree.

3 Runs
------

Every build was made with ``thread_count`` and ``route_threads`` set to 4
in a copy of the tree, the committed settings keeping 8. The builds before
the fix ran ``make synth`` and ``make build/flow/final.odb`` at commit
``c197966``. Stages 1 to 10 are not changed by the fix, and a build from
empty folders at commit ``0953efc`` gave ``10_detail_place.odb`` equal byte
for byte to the one before, so each build after the fix started from the
placement of its build before it (``make -o build/flow/10_detail_place.odb
build/flow/final.odb``, flow of commit ``de42295``). Two more placements
were made with ``place_seed`` 2 and 3, and the release 1.6 RTL (commit
``a51e2b9``) was built before and with the flow of ``de42295``.

The figures come from the commands below. The sign-off's parasitics were
not made for these builds, so the hold records read the flow's own
extraction of the routed block. On the build before the fix they give 547
scan hop, 280 SRAM input, 630 port and 39 other buffers, where run 041 read
547, 283, 630 and 36 on the sign-off's parasitics.

.. table:: Commands of the figures

   ===========================  ==============================================================
   Figure                       Command or report
   ===========================  ==============================================================
   Hold buffers by class        ``make hold-record PARASITICS_DIR=P``, with ``P/FF.spef`` a
                                link to ``build/flow/15_eco.spef``, table "Hold buffers by
                                class and clock branch" of ``hold_breakdown.rst``
   Worst hold slack (record)    the same record, its last line
   Buffers inserted by stage    ``Inserted N hold buffers`` in ``build/flow/logs/cts.log``,
                                ``global_route.log`` and ``eco.log``
   Hops by clock branch         ``scan_order:`` lines of ``build/flow/logs/cts.log``
   Setup and hold WNS           ``build/flow/reports/eco.rpt``, the flow's timer at 952.3 ps
   Routed wire length           ``Total wire length`` of ``build/flow/logs/detail_route.log``
   ===========================  ==============================================================

4 Result
--------

The hold buffers of the routed release 1.5 block by class are listed below,
at the same settings and margins before and after the fix.

.. table:: Hold buffers of the routed block by class (release 1.5, place_seed 1)

   =====================================  ==========  ==========
   Class                                  Before      After
   =====================================  ==========  ==========
   Scan hop within one leaf               98          134
   Scan hop between leaves of one gate    449         18
   Scan hop between clock gates           0           0
   SRAM input                             280         288
   Port                                   630         640
   Other functional                       39          26
   All                                    1,496       1,106
   =====================================  ==========  ==========

The other figures of the same two builds are listed below.

.. table:: Scan hops, repair and timing (release 1.5, place_seed 1)

   =====================================  ====================  ====================
   Figure                                 Before                After
   =====================================  ====================  ====================
   Hops in one leaf                       11,310                17,723
   Hops between leaves of one gate        7,244                 829
   Hops between clock gates               6                     8
   Placed hop length                      42,947 um             28,746 um
   Hold buffers after the tree            731                   613
   Hold buffers after global routing      506                   360
   Hold buffers of the ECO stage          259                   133
   Hop buffers of the scan order          0                     181
   Old hop repeaters removed, reused      0, 0                  115, 68
   Longest chain, shift cycles            595, 659              605, 669
   Setup WNS at SS                        +21.4 ps              +17.7 ps
   Hold WNS at FF (layout, record)        +13.5 ps, +13.5 ps    +13.5 ps, +13.5 ps
   Routed wire length before the ECO      786,868 um            780,716 um
   =====================================  ====================  ====================

The stage log of the build after the fix reads::

    scan_order: before 11310 in one leaf,  7244 between leaves of one gate,    6 between gates,    42947 um
    scan_order: of the old hops' repeaters 98 removed, 68 taken by new hops and 17 more removed unused
    scan_order: after  17723 in one leaf,   829 between leaves of one gate,    8 between gates,    28746 um
    scan_order: 181 hops longer than 10.0 um buffered beside their driver

The other placements and the release 1.6 RTL give the figures below.

.. table:: Other placements and release 1.6, before and after

   =========================  ================  ====================  ================  ================
   Build                      Hold buffers      Between leaves of     Setup WNS at SS   Worst hold
                                                one gate (buffers)                      (record)
   =========================  ================  ====================  ================  ================
   Release 1.5, place_seed 2  1,526 to 1,098    401 to 29             +18.6 to +17.4    +13.6 to +12.4
   Release 1.5, place_seed 3  1,571 to 1,239    410 to 36             +9.7 to +5.4      +12.1 to +12.3
   Release 1.6, place_seed 1  1,480 to 942      388 to 18             +30.8 to +35.2    +9.2 to +8.1
   =========================  ================  ====================  ================  ================

Every build meets the goal of fewer than 1,380 hold buffers with the repair
margins unchanged. The worst setup path of release 1.5 is the reciprocal
digit loop in all six builds, and its slack moves with the placement by more
than the fix moves it (+9.7 to +21.4 ps before the fix). After the fix it
lies 1.2 to 4.3 ps lower on the three placements, and on release 1.6 it
is 4.4 ps higher. The hold slack of the release 1.6 builds lies under
+10 ps on the viewer's timer both before and after the fix.

5 Checks
--------

On the build after the fix (place_seed 1) ``make check-floorplan`` passed
on ``11_cts.def`` (32 chains, 18,592 flops, longest 605) and, with
``CHECK_DEF=build/flow/final.def``, on the routed block.
``tests/flow/check_floorplan_faults.sh`` on ``11_cts.def`` passed 10 of 10.
``make scan-shift`` passed all 32 chains of ``11_cts.v`` and its fault test
5 of 5, and ``scripts/scan_shift.py`` on ``final.v`` with the same record
passed 32 of 32, so the record describes the routed block.
``tests/flow/flow_gate_faults.sh`` passed 5 of 5 with its new fault, a
chain broken before the clock tree stage::

    ok   chain: FLOW ERROR: scan_order: the scan input of recip_busy$_DFFE_PP_ is fed by no flop and no scan port

6 Tried and not kept
--------------------

Four ways of joining the new hops were built on place_seed 1 before the one
kept, with the same order of flops.

.. table:: Hop joining tried on place_seed 1 (place_seed 2 in parentheses)

   ====================================================  ==================  ==================
   Hops joined                                           Hold buffers        Setup WNS at SS
   ====================================================  ==================  ==================
   Old repeaters removed, every hop on the flop output   1,177               +9.3 ps
   Every hop on the net that fed the old next flop       1,098               +10.1 ps
   Old repeaters removed, hops over 10 um buffered       1,125 (1,083)       +16.2 (+11.9) ps
   As above, and hops from outputs below 40 ps buffered  1,102 (1,063)       +14.0 (+15.8) ps
   As above, below 80 ps                                 959 (1,033)         +15.7 (+0.9) ps
   Kept: repeaters beside the source reused              1,106 (1,098)       +17.7 (+17.4) ps
   ====================================================  ==================  ==================

The second left hops of up to 122 um on functional outputs. Before its
repair a register of lane 0's FMA drove 38 fF of scan wire where it had
driven 3 fF, and its path was 130 ps short. The counts of these rows come from the routed
DEF (instances named ``hold*``), the kept row from the hold record.

7 Not checked
-------------

The sign-off was not run on any of these builds, so the sign-off's hold and
setup slacks, the shift-mode timing and the equivalence of the layout after
the clock tree are not known. The sign-off's planted faults of the
floorplan and scan shift checks (``signoff/nsv_block.toml``) still damage
``10_detail_place.def`` and ``10_detail_place.v``, which these checks no
longer read, so its faults group fails until those five entries name
``11_cts.def`` and ``11_cts.v``. The five were run by hand on copies with
the clock tree stage's views, and each was caught. Figures on SRAM paths
rest on the typical-only SRAM views and are estimates.
