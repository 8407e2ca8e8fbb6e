.. ============================================================================
.. 005_equivalence.rst : placed netlist proved equal to the RTL
.. ============================================================================

Run 005: equivalence of the placed netlist with the RTL
=======================================================

1 Run
-----

``make equivalence`` was run on the RTL of the working tree at LANES = 4.
It synthesizes with the inner stages kept, lays the block out to the legal
placement, writes the netlist of that placement without its tap cells and
proves it equal to the RTL of ``design.json``. The SRAMs are compared at
their pins. Both clocks count, ``scan_en`` is held low, and the scan outputs
are taken off both designs, because the RTL ties them low. Registers are
matched by function, so each power-up state of the netlist must act as some
state of the RTL. The proof then ends with the fault test. The run was
repeated in a copy of the tree at LANES = 3, in which the gate of the macro
stage was set to seven SRAMs in place of eight. The figures are given below.

================================ ====================== ======================
Figure                           LANES = 4              LANES = 3
================================ ====================== ======================
Cells after synthesis            109,825                93,232
Registers after synthesis        21,028                 18,203
Compare points of the RTL        999                    852
Output bits                      104                    104
SRAM pins                        874 (8 SRAMs)          730 (7 SRAMs)
Clock gate pins                  21                     18
Register bits of the RTL         21,035                 18,209
Compare points of the netlist    85,145
Proof, wall time on 8 threads    26.8 s and 33.2 s      33.7 s and 36.9 s
Proof, CPU time and memory       97 s, 3.3 GB
Fault test                       83.3 s and 113.5 s     84.4 s and 89.4 s
Target with the flow up to date  2 min 33 s             2 min 13 s
================================ ====================== ======================

The proof printed::

    equivalence: EQUIVALENT in 26.8 s, 999 compare points (104 outputs, 874 macro pins), 21035 registers, 0 differences
    equivalence: proved

2 Fault test
------------

The fault test lets the inverters that drive ``ring_out_data[0]`` and
``ring_out_data[1]`` trade their input nets, and the check has to find the
difference::

    swapped the inputs of _119524_ (ring_out_data[0]) and _119770_ (ring_out_data[1])
    ok   swapped: equivalence: NOT-EQUIVALENT in 83.3 s, 999 compare points (104 outputs, 874 macro pins), 21035 registers, 1 differences

The first damaged netlists swapped the A1 and B inputs of one AO21 or AOI21
gate. Each of these, and the port swap as well, took nearly the whole budget
when the search was guided by the synthesis stages, because the stages no
longer lead to a damaged netlist. The test therefore runs without the
stages. Its budget was 180 s for the two LANES = 4 runs and was raised to
240 s after the second took 113.5 s on the loaded machine. The trials are listed below. They ran on the RTL of
106,283 cells, before its last changes.

============================================ ========= ========= ============
Netlist and search                           Budget    Time      Outcome
============================================ ========= ========= ============
placed, guided by the stages                 900 s     30 s      proved
placed, not guided                           300 s     273 s     no answer
placed, registers paired by name             900 s     79 s      no answer
first AO21 of the netlist, guided            600 s     515 s     no answer
AOI21 nearest to an output or SRAM, guided   600 s     536 s     no answer
AO21 before an SRAM enable only, guided      600 s     520 s     no answer
the same, with both resets named             600 s     600 s     no answer
output inverters swapped, guided             600 s     578 s     difference
output inverters swapped, guided             180 s     176 s     no answer
output inverters swapped, not guided         120 s     87 s      difference
output inverters swapped, not guided         300 s     218 s     difference
============================================ ========= ========= ============

Pairing registers by name left 38,384 register bits without a partner, so
the proof matches them by function. Any outcome other than a proof fails
the target, so a damaged gate before a register still fails CI, although it
ends with no answer rather than a difference.

3 Not checked
-------------

Scan shift is not proved, since ``scan_en`` is held low and the scan
outputs are not compared. Glitches on clocks and resets and the crossings
between the two clocks are not looked at. The SRAMs are compared at their
pins only. The routed netlist lies beyond the stages that CI reaches and is
not proved, although ``EQ_NETLIST`` can name it. In the working tree at
LANES = 3 the layout stops at the macro stage, which still expects eight
SRAMs, so the target fails there until that gate follows the lane count.
