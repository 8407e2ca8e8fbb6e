.. ============================================================================
.. 031_folded_base.rst : folded RTL on the release 1.2 floorplan
.. ============================================================================

Run 031: the folded RTL laid out on the release 1.2 floorplan
=============================================================

1 Run
-----

The RTL of record with release 1.2 folded in (commit ``fdedaba``) was
synthesized and laid out with the scripts of release 1.2, from empty build
folders (``make final``, about 6 minutes), and judged with ``signoff run
signoff/nsv.toml --only slack,electrical,clocks,power,ir`` (4 cores, 32
minutes). It is the base against which the changes of release 1.3 are
measured: the same function, floorplan, pins and scripts as release 1.2,
in a new layout instead of an ECO.

2 Result
--------

Synthesis gives 99,227 cells (18,592 registers), against 99,220 for the
patched copy of run 028. All five sign-off checks passed::

    PASS  electrical   19 of 19 items passed, 981 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  clocks       16 of 16 items passed, 1726 s

.. table:: Run 031 against release 1.2 (run 028)

   ================================  ================  ================
   Figure                            Release 1.2       Run 031
   ================================  ================  ================
   Setup slack, func SS              +31.9 ps          +36.0 ps
   Setup slack, shift SS             +772.3 ps         +832.6 ps
   Hold slack, FF (both modes)       +8.2 ps           +9.0 ps
   Power, workload at TT (estimate)  65.35 mW          64.89 mW
   SRAM macros                       36.64 mW          36.63 mW
   Sequential                        18.44 mW          18.42 mW
   Clock network                     7.58 mW           7.24 mW
   Combinational                     2.69 mW           2.60 mW
   IR drop, VDD and VSS              1.77%, 2.25%      1.79%, 2.26%
   Port skew, clock skew (clk, SS)   17.9, 38.6 ps     6.5, 16.6 ps
   Routed wire length                931,796 um        818,084 um
   Lanes to banks (um)               118.1, 102.8,     30.4, 52.5, 16.4
                                     49.5
   ================================  ================  ================

The wire length is the routed DEF's sum by ``scripts/wire_breakdown.py``;
this run did not include the sign-off's routing check. The lane distances
come from ``make lane-distance`` on the routed DEF.

3 Findings
----------

- **Pins moved.** The pin placer of release 1.2 placed the pins of the
  folded netlist elsewhere on the same edges: 405 of the 426 pin rows of
  the release 1.2 table differ (``make check-pins``). The pin stage now
  places every signal pin from the table (commit ``cfd3a90``), and a
  build with it gives the table's die and pins exactly.
- **The placement flips.** With the same floorplan the placer put the
  working vector east of centre (register centre at 147.8, 66.9 um) and
  the three lanes along the north edge, lane 0 by bank 0 (30.4 um) and
  lane 2 by bank 2 (16.4 um), where release 1.2 had the vector west and
  the lanes east. The wire fell by 113,700 um, most of it in the vector
  (204,391 against 243,424 um in the same count on release 1.1) and in
  the nets without a unit's driver. The lanes' places therefore follow
  the placer's solution more than the banks, and a floorplan that fixes
  the data flow is needed to hold them.
- **Power.** The new layout changes power by 0.5 mW, all in the clock
  network and combinational cells. The SRAM macros' 36.6 mW and the
  free-running flops stay, as run 030 found.
- **Hold.** The worst hold path is again a scan hop (+9.0 ps), under the
  +10 ps goal.
