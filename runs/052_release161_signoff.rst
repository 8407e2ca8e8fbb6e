.. ============================================================================
.. 052_release161_signoff.rst : whole sign-off of release 1.6.1
.. ============================================================================

Run 052: whole sign-off of release 1.6.1
========================================

1 Run
-----

Release 1.6.1 is release 1.6 with three defects of the RTL mended, in a new
layout from synthesis. ``make signoff SIGNOFF_FLAGS=--record`` was run from
a clean checkout of commit ``77be33e`` into empty build folders. It built
the block once, from synthesis to the GDS and the hand-off views, ran the
whole sign-off of ``signoff/nsv.toml`` (960 MHz) and of
``signoff/nsv1050.toml`` (1.05 GHz) on that build, and then the project's
own checks. It started at 20:35 and ended at 22:52 (137 minutes). The
records below were made from the same build.

2 Defects mended
----------------

Each defect was found at the ports with inputs that the Interface and the
Programming Model allow. Each mend is one change in one unit, and each has
a check in the bench that fails on a faulty copy which puts the defect back
(``tests/faults/bench``, ``doc/testbench.rst``, section 10).

.. table:: Defects, mends and checks

   ======================  ========================================  ========================================  ========================
   Defect                  Cause                                     Mend                                      Check, faulty copy
   ======================  ========================================  ========================================  ========================
   A ring read answered    An access in the ring cycle that closes   The closing cycle counts as part of the   ring run,
   DONE carried another    a read handshake started a new one,       handshake, so such an access is answered  ``ring_close_not_busy``
   register's value        while the same edge loaded the hold with  BUSY. The window of 12 ring cycles is
                           the old register                          unchanged
   DIODE_STATE read torn   The register showed the diode states as   DIODE_STATE is a register loaded from     rectifier run,
   during a device pass    each test of the pass finished            the states when the drain of a pass ends  ``diode_state_per_test``
   An empty solve section  Its end was registered only after its     It ends in the cycle in which it begins   rectifier run,
   ended a cycle late      first cycle, so the final flags, the                                                ``empty_solve_late``
                           drain of a pass with reads and the
                           output followed a cycle late
   ======================  ========================================  ========================================  ========================

The faulty copies restore each defect on the mended RTL, and together they
give back the three files of release 1.6. Each was played on the whole
bench at both levels, and each failed its own run alone:

.. table:: Faulty copies of the defects (``tests/faults/bench/run_fault.sh``)

   ====================  =========  ==============  ==============================================
   Patch                 Run        Errors, each    First failing line at 960 MHz
                                    level
   ====================  =========  ==============  ==============================================
   ring_close_not_busy   ring       14              a read 2 ring cycles after a read at gap 4
                                                    answered PENDING, expected BUSY or DONE
   diode_state_per_test  rectifier  11              DIODE_STATE reads 0x000000ff, expected 0x0 or
                                                    0xffff
   empty_solve_late      rectifier  24              case empty_solve step 0 took 616 cycles, the
                                                    model 614
   ====================  =========  ==============  ==============================================

The cases empty_solve, solve_end and diode_state join the rectifier run,
and the ring run gains the accesses around the close of a handshake. No run
was added, so the bench keeps its twelve runs.

The same commit series corrects two statements of the Programming Model
and closes twelve gaps of the Interface, the Programming Model and the
integration notes. The reference model now starts a solve section with no
words in the cycle in which an empty elimination ends, as the RTL does. No
committed case file changed with it.

3 Result
--------

.. table:: Verdicts of run 052

   ===================  ================================================================
   Run                  Verdict
   ===================  ================================================================
   ``nsv`` (960 MHz)    SIGNOFF OPEN: 28 passed, goals open on the routed wire length alone
   ``nsv1050``          SIGNOFF OPEN: 28 passed, goals open on the routed wire length alone
   Own checks           8 of 8 passed: floorplan, pins, lane distance, fanout, reset, hand-off, scan shift and the compatibility run
   ===================  ================================================================

The goals check fails only the routed wire length, which stands in
``signoff/pending``::

    OPEN  goals        11 of 12 items passed, 0 s
            fail wire_length_um: 8.6913e+05 (at most 8.5e+05)
    SIGNOFF OPEN nsv (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Both levels give the same verdict, and the project's own checks all
passed. The scan shift simulation passed every chain (32 chains, 18,315
flops, 667 cycles), and the compatibility run passed at both levels (0.95
s and 0.96 s of RTL simulation). The placed DEF holds 9.5% SLVT cells and
a largest register fanout of 23 (``make check-fanout``). At 1.05 GHz the
workload draws 48.3 mW at TT, and the IR drop is 0.617% on VDD and 0.609%
on VSS (estimates), against 0.599% and 0.601% at 960 MHz.

4 Release 1.6.1 against release 1.6
-----------------------------------

.. table:: Main figures, run 051 against run 052

   ==================================  ==============  ==============
   Figure                              Run 051         Run 052
   ==================================  ==============  ==============
   Worst quiet step, bench             238 cycles      238 cycles
   Worst event step, bench             952 cycles      952 cycles
   Setup at SS, 960 MHz                +118.1 ps       +94.8 ps
   Setup at SS, 1.05 GHz               +28.8 ps        +5.5 ps
   Hold at FF                          +13.1 ps        +11.1 ps
   Hold buffers                        1,111           1,003
   Cells after synthesis               96,511          96,974
   Routed wire length                  872,812 um      869,128 um
   Power at TT, 960 MHz (estimate)     45.3 mW         45.5 mW
   Power at TT, 1.05 GHz (estimate)    48.1 mW         48.3 mW
   Worst IR drop, 960 MHz (estimate)   0.589%          0.601%
   Leakage at SS (estimate)            2.13 mW         2.11 mW
   Lanes to banks                      18.4, 21.7,     27.3, 20.2,
                                       32.9 um         27.9 um
   Coverage, lines and branches        99.7%, 99.6%    99.7%, 99.6%
   Sign-off draw                       30 of 30,       30 of 30,
                                       19 of 20        19 of 20
   RTL simulation, 12 runs, 960 MHz    10.8 s          14.0 s
   ==================================  ==============  ==============

The 32 flops of the DIODE_STATE register and the other changes add 463
cells after synthesis. The rectifier run now plays 137 us of simulated
time instead of 46 us, which accounts for the longer RTL simulation.

5 Placement and the reciprocal's loop
-------------------------------------

The first global placement of the new netlist stacks the lanes 0, 2, 1
from the north, so the lane-order stage moved banks 1 and 2. The whole
placement differs from that of release 1.6: the reciprocal's registers lie
in the southeast corner (centre at 175, 18 um) instead of the east (196,
96 um), between lane 1's cells and the ring. A build of release 1.6's
commit on this machine gave the lanes 0, 1, 2 and moved no bank, with
setup at +17.7 ps at 952.3 ps on the layout's own timer, against -1.0 ps
on this build.

The reciprocal's digit loop is again the worst class at 952.3 ps, now
+5.5 ps (``make timing-classes``, endpoints below +150 ps):

.. table:: Worst setup slack by class at 952.3 ps (run 052)

   =======================================  ================  ================
   Class                                    Endpoints listed  Worst slack (ps)
   =======================================  ================  ================
   reciprocal digit loop                    115               +5.5
   event unit, adder and control            245               +31.0
   lane forward to multiply 1               195               +36.4
   lane 1, 0, 2 FMA add 1                   31, 31, 40        +37.8, +42.0, +48.1
   lane 1, 0, 2 FMA align                   75, 75, 73        +46.0, +49.0, +57.6
   lane 1, 0, 2 FMA multiply 1              22, 12, 2         +43.1, +46.6, +97.7
   working vector ports                     539               +53.0
   =======================================  ================  ================

At 1041.6 ps the same loop keeps +94.8 ps and every other class more than
+120 ps. Its worst path runs through 35 cells, 33 of them SLVT, placed within
about 7 x 10 um, so it is bound by the cells and not by the wire. It
meets the goal of +5 ps at 1.05 GHz by 0.5 ps. The threshold swap of the
ECO stage moved 428 cells to SLVT in its four rounds. The reciprocal's
place comes from global placement, which no setting of the flow holds,
and the loop was not changed in this release.

6 Hold, wire and power
----------------------

``make hold-record`` gives 1,003 hold buffers: 160 on scan hops (138 on
hops within one leaf buffer, 21 between leaves of one clock gate, 1 across
gates), 245 on SRAM inputs, 564 on ports and 34 on other functional paths.
The worst hold slack is +11.1 ps, into the lower schedule RAM's write data.

The routed wire length of 869,128 um still misses the goal of 850,000 um.
By unit (``make wire-record``), the vector holds 262,140 um, the event
unit 192,209 um and the three lanes 309,893 um together. The cause found
in run 051 was not followed further in this release.

The workload power at TT is 45.5 mW at 960 MHz (estimate), 17.2 mW of it
in the macros' fixed and clock-edge energy (``make power-record``).

7 Release runs
--------------

After the run, ``signoff run -j 4 signoff/nsv.toml --release --out
build/signoff/release_nsv`` was run on the same build, with the checkout
at commit ``c518dd5``, which adds only this record, the README, the
pending row and the files generated from the build (22:53 to 23:52, 59
minutes)::

    FAIL  goals        11 of 12 items passed, 0 s
            fail wire_length_um: 8.6913e+05 (at most 8.5e+05)
    PASS  faults       10 of 10 items passed, 611 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nsv (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

A release run fails an open goal, so the verdict rests on the wire length
alone. The faults check caught all 10 planted faults, and the record check
found all 18 figures within 2% of ``runs/signoff.csv``. The same run of
``signoff/nsv1050.toml`` (23:53 to 00:56, 63 minutes) gave SIGNOFF FAIL
nsv1050 on the same goal alone, 29 passed, faults 10 of 10 and record 18
of 18.

8 Not checked
-------------

The draws
with seeds 2 to 4 are those of run 049 and were not repeated. No fault
coverage of the scan chains was computed. The DRC deck reads 66 of the
die's 330 windows. Power, leakage, IR drop and every SRAM-path figure rest
on typical-only SRAM views and are estimates.
