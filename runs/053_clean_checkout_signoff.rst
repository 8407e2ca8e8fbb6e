.. ============================================================================
.. 053_clean_checkout_signoff.rst : whole sign-off from a checkout with no build folder
.. ============================================================================

Run 053: whole sign-off from a checkout with no build folder
============================================================

1 Run
-----

``make signoff``, with no flags, was run from a clean clone of commit
``26a951a`` that had no build folder, as a user would run it. The
``disk-space`` rule made the build folder, found 119 GB free under it and
under ``/var/tmp``, and the run went on: it built the block from synthesis
to the GDS and the hand-off views, ran the whole sign-off of
``signoff/nsv.toml`` (960 MHz) and of ``signoff/nsv1050.toml`` (1.05 GHz)
on that build, and then the project's own checks. It started at 11:13 and
ended at 12:58 (105 minutes), with 4 cores for the sign-off command. No
``--record`` was given, so the record check compared every main figure
with ``runs/signoff.csv`` as run 052 left it. The release 1.6.1 RTL,
constraints and flow are those of run 052; the two commits before the run
change only the ``disk-space`` rule and drop the rows of the retired
``nsv-eco1`` configuration from ``runs/signoff.csv``.

2 Result
--------

.. table:: Verdicts of run 053

   ===================  ================================================================
   Run                  Verdict
   ===================  ================================================================
   ``make signoff``     exit 0, last line ``10 passed, 0 failed``
   ``nsv`` (960 MHz)    SIGNOFF OPEN: 29 passed, goals open on the routed wire length alone
   ``nsv1050``          SIGNOFF OPEN: 29 passed, goals open on the routed wire length alone
   Own checks           8 of 8 passed: floorplan, pins, lane distance, fanout, reset, hand-off, scan shift and the compatibility run
   ===================  ================================================================

At each level::

    OPEN  goals        11 of 12 items passed, 0 s
            fail wire_length_um: 8.6913e+05 (at most 8.5e+05)
    PASS  faults       2 of 2 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN nsv (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

The block is **not signed off**: the wire length goal is the one item on
the pending list, and it is missed by 19,128 um (2.3%).

Each of the 16 figures recorded for each level (``report.json``
against ``runs/signoff.csv``) equals that of run 052 to the recorded
digits: 96,974 cells after synthesis, setup +94.8 ps at 960 MHz and
+5.5 ps at 1.05 GHz (SS), hold +11.1 ps (FF), 869,128 um of wire, and
45.5 and 48.3 mW of workload power at TT (estimates). The flow repeated
run 052's build figure for figure.

The own checks gave the figures of run 052: 54.4% utilization at the
floorplan and 63.1% placed; the 408 pins equal the pin table; lanes 27.3,
20.2 and 27.9 um from their banks; largest register fanout 23 and 9.5%
SLVT cells placed; 32 scan chains of 18,315 flops, the longest 603,
shifted in 667 cycles; the reset check passed; the compatibility run
passed at both levels (1.09 s and 1.30 s of RTL simulation).

3 Hand-off flat timing at 1.05 GHz
----------------------------------

``make check-handoff`` times the hand-off netlist flat in OpenROAD's timer
with each corner's SPEF and each grade's and mode's SDC, and prints the
worst slack without judging it. In this run the 1.05 GHz function mode at
SS reads **-0.6 ps**, on the reciprocal's digit loop
(``u_reciprocal.pending_digit[2]`` to ``u_reciprocal.pending_digit[0]``),
where the sign-off's timer gives +5.5 ps on the same layout:

.. table:: Worst slack of the flat hand-off timing (run 053)

   ====================  =============  ==========
   Grade, mode, corner   Setup          Hold
   ====================  =============  ==========
   nsv, func, SS         +88.7 ps       +27.4 ps
   nsv, func, FF         +291.6 ps      +13.5 ps
   nsv, shift, SS        +773.2 ps      +35.2 ps
   nsv, shift, FF        +917.4 ps      +13.9 ps
   nsv1050, func, SS     **-0.6 ps**    +27.4 ps
   nsv1050, func, FF     +202.3 ps      +13.5 ps
   nsv1050, shift, SS    +683.9 ps      +35.2 ps
   nsv1050, shift, FF    +828.1 ps      +13.9 ps
   ====================  =============  ==========

The sign-off is the judge of the block's timing, and it passes this loop
at both levels. A chip team that times the block flat in OpenROAD's timer
at 1.05 GHz will see this path miss by 0.6 ps. The build is the same as
run 052's, so run 052 gave the same figure, but its record did not list
it. It stays open with the loop's margin at 1.05 GHz.

4 CI
----

``.ci/run`` on a clean clone of ``26a951a`` with an empty HOME, beside the
first 17 minutes of the sign-off, gave 8 passed, 0 failed (11:14 to 11:31,
17 minutes).

5 Not run
---------

The release runs (``signoff run --release``) were not repeated on this
build; those of run 052 stand. The draws with seeds 2 to 4 are those of
run 049. The records of run 052 (hold buffers, clone record, leakage,
timing classes, power and wire by unit, pictures) were not made again,
since the build repeats run 052's figures. The DRC deck reads 66 of the
die's 330 windows. Power, leakage, IR drop and every SRAM-path figure rest
on typical-only SRAM views and are estimates.
