.. ============================================================================
.. 018_signoff_pass.rst : whole sign-off, verdict PASS
.. ============================================================================

Run 018: whole sign-off, verdict PASS
=====================================

1 Run
-----

The whole sign-off was run again on the layout of run 017 (RTL of commit
``48cc249``, three lanes, ``build/flow_full``), with the figures recorded
after run 017 in ``runs/signoff.csv``, 4 cores and no ``--record``. It took
30 minutes.

2 Result
--------

The verdict is SIGNOFF PASS: 29 checks passed and five had nothing to judge
(frozen, antenna, rebuilt, levels, faults). The goals and the record pass::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Main figures

   ===================================== ==================================
   Figure                                Value
   ===================================== ==================================
   Setup slack, worst mode and corner    +37.7 ps (func, SS)
   Hold slack, worst mode and corner     +9.6 ps (FF)
   Longest quiet and event step (bench)  235 and 955 cycles
   Lane latency (bench)                  11 cycles
   Cells after synthesis                 93,482
   Cell area (no fill, decap, taps)      15,229 um2
   Die and core area                     30,821 and 29,291 um2
   Wire length, signal nets              803,450 um
   Power, workload                       59.8 mW
   Static IR drop                        1.78%
   Clock insertion and skew, clk SS      237 ps mean, 20.2 ps
   DRC beyond stock markers              0 (44,884 stock markers)
   Coverage, lines and branches          97.2% and 96.2%
   Mutants, all and control              29 of 30, 19 of 20
   Timed endpoints                       74,374
   ===================================== ==================================

Every figure on an SRAM path rests on the typical-only SRAM views and is an
estimate. The DRC deck ran on 66 of the die's 330 windows, as the sign-off
command chooses by default. The two surviving mutants are discussed in the
testbench document, section 7.

3 Open
------

Both step budgets hold with 5 cycles to spare on the separator patterns.
