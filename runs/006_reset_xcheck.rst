.. ============================================================================
.. 006_reset_xcheck.rst : four-state reset check of the RTL
.. ============================================================================

Run 006: four-state reset check
===============================

1 Run
-----

``make reset-xcheck`` was run on the RTL of the working tree. The simulator
starts every register and memory at X. Both resets are low from time 0 and
rise after their minimum lengths of Logone-NSV Solver Engine: Interface,
section 6, with ``scan_en`` low and every valid input low. Data inputs stay
at X while their valid is low. A configuration and node table load is
offered as ``rst_n`` rises, followed by one step.

Every ``tready``, ``solution_tvalid``, ``solution_tlast``, ``solution_tuser``
and ``scan_out`` is checked at each falling clk edge from the fifth clk edge
of the reset on, and ``ring_out_valid`` at each falling ring edge from the
fourth ring edge on. The run prints::

    NOTE ring_rst_n rises at 40.000 ns, after ring edge 4
    NOTE rst_n rises at 66.744 ns, after clk edge 64
    NOTE load header offered at clk edge 65, accepted at edge 68
    NOTE step sent 5 solution beats for NODES 6 and BRANCHES 4
    RESET PASS

The five beats (three of voltages and two of currents) show that the
configuration in the first packet took effect.

2 Result
--------

The check passed, and both faults that it must find were found. The
outcome of each part is listed below.

============================ ======= ============================================
Part                         Result  First report
============================ ======= ============================================
Reset check                  pass    no unknown control output
Sampling before the reset    caught  ``tready unknown: gate x source x load x``
                                     at 1.042 ns
``tready`` reset removed     caught  ``tready unknown: gate 0 source 0 load x``
                                     at 5.210 ns
============================ ======= ============================================

The early run shows that the core outputs are unknown only at the first two
falling edges and known from the third. The fault run takes the load port
from a copy whose ``tready`` has lost its reset term, and ``load_tready``
stays X from the reset on. The three runs take about half a second.

3 Not checked
-------------

One phase of the ring clock against clk is simulated, and the ring carries
no packet, so ``ring_out_valid`` is seen with ``ring_in_valid`` low only. The
ring reset ends before the core reset. The netlist, scan shift and a second
reset after traffic are not run in four states.
