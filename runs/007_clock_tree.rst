.. ============================================================================
.. 007_clock_tree.rst : clock trees with the SRAMs on the register tree
.. ============================================================================

Run 007: clock trees with the SRAMs on the register tree
========================================================

1 Run
-----

The placed block of the RTL as it then stood (four lanes, 109,246 cells
after synthesis) was taken through the new clock tree stage. Both clocks get
a buffer tree of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f
root), a skew bound of 30 ps, a slew aim of 50 ps at the registers and
clock wires estimated on M5. The SRAM clock pins are taken off the clock
nets before the tree is built and joined to the register tree after it.
Setup and hold are then repaired at SS and FF with both corners loaded.

2 Result
--------

The tree of clk has 20,885 sinks, 1,119 buffers and 7 levels. The tree
builder reported the figures below::

    Latency 263.6 - 277.9 ps, skew 14.2 ps, largest slew at a register 50.2 ps
    ring_clk: Latency 80.7 - 84.4 ps, skew 3.7 ps

Three ways of joining the twelve SRAM clock pins to the tree were tried.
Latencies are the mean of early and late arrival, at SS.

============================== ============= ============= ============
Figure                         Leaf net      Own buffer    Own buffer,
                                                           free parent
============================== ============= ============= ============
Register latency, mean         254.4 ps      254.6 ps      254.6 ps
SRAM latency, late at most     401 ps        319 ps        319 ps
Clock fanout over 24           4 nets        1 net         none
Setup WNS after repair         +33.0 ps      +33.7 ps      +32.8 ps
Hold WNS after repair          +9.8 ps       +9.7 ps       +9.7 ps
Hold buffers                   2,658         1,296         not kept
============================== ============= ============= ============

3 Diagnosis
-----------

Joined straight to the nearest leaf net, each SRAM added one or two pins
and up to 29 um of wire to a leaf that already drove 24 registers. Its
clock then came up to 140 ps after the registers' mean, and four leaves
broke the fanout limit of 24. A buffer of its own beside the SRAM, driven
from the net above that leaf, puts the SRAM at the level of the leaves and
loads no leaf. One such parent net already drove 24 leaves, so the leaf is
now chosen among those whose parent can take one more load.

4 Not checked
-------------

The latencies rest on estimated wires. The SRAM views are typical only, so
every figure on an SRAM pin is an estimate with its 10% derate.
