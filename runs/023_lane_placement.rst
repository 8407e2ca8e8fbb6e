.. ============================================================================
.. 023_lane_placement.rst : placement regions for the lanes, not kept
.. ============================================================================

Run 023: placement regions for the lanes
========================================

1 Cause
-------

The reference is the placement of commit ``5a4453e``, made in a build
folder of its own. Its unit picture matches the one in the plan.
Lane 0 fills the northwest corner, lane 1 the north centre with a column
west of banks 0 and 1, and lane 2 the northeast corner with a second strip
along the west edge. The figures of each lane were taken from a timing
session on each stage's database at SS with placement parasitics and the
functional constraints. The centres of the lanes' flops lie 62, 90 and 49 um
from their banks' read pins, and the index tables lie 105, 59 and 81 um from
their entry registers. The bank read address of lane 2 reaches its farthest
load 142 um from ``u_lane2.entry_a`` through six buffers, and the worst
path from that register has +135.4 ps.

The wires to the banks do not set the lanes' slack. The worst path of every
lane stays inside its multiply-add, from the addend alignment to the
leading-zero count, for example::

    u_lane2.u_fma.align_addend[2]/QN  u_lane2.u_fma.add1_leading[0]/D  +50.2 ps

Every path into or out of a bank has at least +221 ps at
``10_detail_place``. Counted by the units that each net joins, the nets
between a lane and other units (the working vector, the other lanes, the
reciprocal and the sequencer) hold 150,000 um of the 744,000 um of
half-perimeter wire, against 74,000 to 79,000 um within each lane. This is
why the placer keeps the lanes with the vector and the reciprocal rather
than with their banks.

2 Trials
--------

Each trial added regions to the database before global placement and ran
the stages from global placement to legal placement in a folder of its own.
The region boxes were found by query, with the banks by master and the
lane's cells by name.

* Run 023a held the cells named ``u_laneN.*`` (registers, clock gate and
  ties, 2,774 cells a lane) in an inclusive box of 68 x 66 um on the pin
  side of each bank, from the core's middle row into the bank's half.
* Run 023b gave every unnamed cell the unit of the nearest named cell that
  it drives, as the unit picture does, and fenced each lane's 13,300 to
  13,900 cells in a box on the pin side of its bank. Each box grew from the
  middle row until its free area held the lane's cells at 68%. A cell that
  drives more than one unit at the same depth was left free. The cells that
  repair put into a box were added to its region before legalization.
* Run 023c fenced only each lane's index table and entry registers (665
  cells) in a box of 25 x 28 um beside the bank's pins.

The placer treats every region as a placement domain of its own and keeps
all other cells out of it, whether the region is inclusive or suggested, and
a group without a region changes nothing. In run 023a the lanes' logic,
which has no unit name, was therefore pushed out of the boxes and left the
registers spread thin inside them. The legalizer also moves out of a box
every cell that repair put there without a region. On an earlier version of
run 023b, without that step and without the rule for shared cells, the worst
slack fell from +43.0 ps after repair to -195.8 ps at legal placement. A short probe that
weighted the bank nets and the entry address nets by 4 and by 16 in global
placement alone added 7% and 14% of wire, and took lane 0's entry address to
192 um at weight 4, so it was not carried on.

3 Results
---------

The figures at global placement are listed below.

.. table:: Global placement, reference and trials

   =================================  ==========  ==========  ==========  ==========
   Figure                             Reference   Run 023a    Run 023b    Run 023c
   =================================  ==========  ==========  ==========  ==========
   Wire length (HPWL, um)             703,445     1,085,865   1,015,822   834,067
   Routing demand, top 1%             1.147       1.611       5.516       1.143
   Routing demand, top 5% horizontal  1.029       1.426       3.468       1.072
   Worst setup slack (ps)             -75.6       -380.9      -113.6      -79.3
   =================================  ==========  ==========  ==========  ==========

The routing demand is the placer's estimate as a share of the target. The
figures after repair and legal placement (``10_detail_place``) are listed
below, with one value for each of lanes 0, 1 and 2. Slacks are in ps and
distances in um.

.. table:: Legal placement, reference and trials

   ==============================  =================  =================  =================  =================
   Figure                          Reference          Run 023a           Run 023b           Run 023c
   ==============================  =================  =================  =================  =================
   Wire length (HPWL)              719,329            1,169,927          1,042,472          822,646
   Largest legalizer move          16.1               138.8              77.2               37.5
   Worst setup slack               +29.7              -141.5             +34.7              +25.0
   Worst hold slack                +20.7              +17.2              +23.7              +19.9
   Design area (um2)               18,195             18,409             18,503             18,315
   Worst slack into the lane       62 / 65 / 50       -95 / 2 / 24       57 / 55 / 65       62 / 50 / 51
   From the entry address          147 / 152 / 135    123 / 114 / 103    176 / 151 / 174    110 / 126 / 140
   Entry address, farthest load    80 / 80 / 142      75 / 53 / 127      37 / 61 / 56       60 / 50 / 40
   Entry address, buffers          4 / 8 / 6          5 / 5 / 5          3 / 3 / 3          4 / 4 / 3
   Into the bank                   316 / 256 / 222    218 / 315 / 258    300 / 309 / 224    181 / 363 / 280
   Bank to divisor                 424 / 464 / 425    305 / 362 / 342    309 / 368 / 262    316 / 358 / 396
   Result to the lane              684 / 671 / 641    520 / 546 / 583    461 / 534 / 451    713 / 699 / 696
   Flops to read pins (centre)     62 / 90 / 49       32 / 8 / 30        28 / 23 / 30       44 / 61 / 62
   Index table to entry register   105 / 59 / 81      62 / 20 / 46       28 / 31 / 41       20 / 16 / 22
   ==============================  =================  =================  =================  =================

Run 023b holds the lanes where the plan wants them. Its worst lane slack
(+55 against +50 ps), worst entry address slack (+151 against +135 ps) and
worst slack (+34.7 against +29.7 ps) are better than the reference's. Its
unit picture shows the price. The fences take the inner quadrants, so the
working vector wraps round them in a ring, the event unit is split between
the corners and the reciprocal lands in the southwest corner. The nets that
join the three lanes grow from 16,000 to 108,000 um and those between a lane
and other units from 134,000 to 287,000 um. The pivot loop loses 96 to 223
ps on its legs, though every leg keeps at least +262 ps. Run 023c brings
each index table to its entry register and shortens lane 2's entry address
to 40 um, but lane 2 moves north of its bank and the vector into the
northeast, with 14% more wire and less slack from the entry address and to
the divisor.

Because the routing estimate of run 023b was five times that of the
reference, the clock tree and global routing stages were run on both. The
figures are listed below.

.. table:: Clock tree and global routing, reference and run 023b

   ==============================  ===========================  ===========================
   Figure                          Reference                    Run 023b
   ==============================  ===========================  ===========================
   Setup and hold WNS after tree   +18.9 ps, +9.9 ps            +18.3 ps, +9.9 ps
   Slew violations after tree      0                            1
   First global route              54 gcell edges over, by 56   stops with congestion
                                   tracks, with free tracks
   Die area over capacity          not reported                 27%, up to 204%
   Gcell edges short of tracks     not reported                 3,549
   Setup WNS after route repair    +28.3 ps                     not reached
   ==============================  ===========================  ===========================

After the tree the worst path of run 023b runs from lane 1's entry address
into its decode registers (+18.3 ps). Its worst congestion lies at (120.8,
39.9) um, between the schedule RAMs, and 4,304 nets must leave the western
121 um of the die through 3,865 tracks.

4 Decision
----------

The regions are not kept and the flow is left as it is. Run 023b is the only
trial that holds every lane around its bank, and it does not route. Run 023c
keeps the reference's routing estimate but loses on wire length, worst slack
and the pivot loop. The longest lane wire, lane 2's entry address, has
+135.4 ps at placement in the reference and +120.3 ps on the routed block of
run 021, so it needs no shortening. A placement that holds the lanes at
their banks would need regions for the vector, the reciprocal and the event
unit as well, or banks that stand where the lanes already lie.

5 Not checked
-------------

Run 023c and run 023a were not taken through the clock tree or routing.
Each trial was placed once, with seed 1, so the spread between draws of the
placer was not measured. The trial scripts and the timing session that
measured the lanes are not part of the flow. The bank figures rest on the
typical-only SRAM views and are estimates, and no trial was signed off.
