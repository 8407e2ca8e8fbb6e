.. ============================================================================
.. 008_scan_shift.rst : scan shift simulation through every chain
.. ============================================================================

Run 008: scan shift simulation through every chain
==================================================

1 Run
-----

``make scan-shift`` was run on the placed netlist in ``build/flow`` (four
lanes, 117,216 cells) and its chain record. The flow settings had changed
since that placement, so make was given ``-o`` for the netlist and the
record to keep it from redoing the layout. The check traces every chain
link in the netlist from SI back through buffers and inverters to the flop
before it, and counts the inversions (one for each QN flop, plus the
inverters that repair placed on the links). It then simulates the netlist
with ``scan_en`` high and both clocks in phase at 10 ns, from an unknown
start state. Each scan input receives a marker of four ones, its chain
number and then 1100 repeated, for the longest chain plus 64 cycles. A chain
passes when its link trace is clean and ``scan_out`` repeats the pattern,
inverted where the inversion count is odd, after exactly the recorded
length. The combinational cells and the scan flops use the kit's RVT
models, LVT and SLVT cells are thin wrappers of them generated under
``build/scan``, and the clock gate and the memory macros use the project's own models.

The script and its fault test were also run on the routed three-lane
netlist (``build/flow_l3/final.v``) with its chain record, to see that no
count is fixed in the check. The five faults were caught there too.

2 Result
--------

Every chain passed on both netlists. The chains are summarized below.

=========================== ============ ================
Figure                      Four lanes   Three lanes
=========================== ============ ================
Netlist                     placed       routed
Scan flops                  21,028       18,203
Chains on ``ring_clk``      1 of 143     1 of 143
Chains on ``clk``           31 of 673    31 of 582
                            or 674       or 583
Inverters on the links      2 to 52      2 to 66
Shift cycles                738          647
Chains passed               32 of 32     32 of 32
Simulation time             2 to 3 s     1 to 2 s
Whole check                 8 to 11 s    8 s
=========================== ============ ================

The number of inverters on each chain's links is even, so each scan output
has the polarity of its chain length. The first rows of the report are::

    chain  clock     length inversions  links    seen  result
        0  ring_clk     143        147  ok        143  pass
        1  clk          673        677  ok        673  pass
        2  clk          674        676  ok        674  pass

The fault test then ran five bad inputs, and the check failed on each, as
listed below. The whole target took 39 s.

================= ============================================= ========
Fault             Report                                        Result
================= ============================================= ========
SI cut            chain 16 of 674 flops shifts in 673 cycles,   caught
                  link reported broken
SE low            chain 0 fits no length, links intact          caught
flops swapped     chain 31 links broken, shift seen at 674      caught
record damaged    ``tabs.tsv:3: unparsed line``                 caught
netlist missing   ``missing file``                              caught
================= ============================================= ========

The cut takes the SI of the middle flop of chain 16 from the net that feeds
the flop before it. The middle flop of chain 0 has SE tied low. Two
neighbouring flops of chain 31 trade places in a copy of the record, and
line 3 of another copy loses its tabs.

The second fault is seen by the simulation alone, because the links of the
chain are intact, and the third by the link trace alone, because a pattern
shifted through two swapped flops is unchanged.

3 Simulator
-----------

Verilator 5.046 (``--binary --timing -j 4``) was tried first on the earlier
four-lane netlist (20,716 flops). Its build took 897 s (307 s of conversion
and 569 s of C++ compilation) in 3.4 GB, and each chain appeared about half
its length (318 to 349 cycles for 663 or 664 flops). A test with two of the
kit's flops, the second one clocked through two buffers, showed the cause.
The kit's flop model changes QN in the same step as the buffers of the
clock tree, so a flop behind a deeper clock branch takes the new value of
the flop before it at the same edge. The check therefore runs in the
project's simulator, which kept the order of the two flops, and the
simulator command is kept with the other tool command lines.

4 Not checked
-------------

The shift is simulated without delays, so it shows the connectivity of the
chains and of the scan enable and clock gates, not shift timing, which is
left to the timing sign-off in shift mode. Capture cycles are not simulated.
Every scan port carries a chain in both netlists, so the check that an
unused scan output stays low has not run.
