.. ============================================================================
.. 043_release15_verification.rst : mutant draws and bench of release 1.5
.. ============================================================================

Run 043: mutant draws and bench of release 1.5
==============================================

1 Runs
------

Release 1.5 keeps the RTL of release 1.4 and extends its testbench. The
four mutant draws were run on release 1.4's testbench (commit ``69f6171``)
before any change, and again on the merged testbench of release 1.5. The
RTL is the same in both, so each draw holds the same mutants::

    signoff run -j 3 signoff/nsv.toml --only design,bench,coverage,mutants           # sign-off draw
    signoff run -j 3 signoff/nsv.toml --only design,bench,mutants --seed N           # N = 2, 3, 4

The draws after the change were run on commit ``1b601a1`` (seeds 2 to 4,
``-j 2``). The sign-off's own draw of commit ``1b601a1`` is that of the
whole sign-off run 044, and a first draw of the merged testbench without the
mutant answers (commit ``19aa952``) gave the same result for it. The
1.05 GHz level's twelve runs at 952 ps were first run on release 1.4's
testbench (commit ``d435b7e``, ``signoff run signoff/nsv1050.toml --only
design,bench``), where every run passed.

2 Draws before and after
------------------------

The table gives each draw's caught mutants over all modules and in control
logic, against the bars of 26 of 30 and 14 of 20.

.. table:: Mutant draws of release 1.4 and release 1.5

   ==========  ==========================  ==========================  ===================================
   Draw        Release 1.4 (``69f6171``)   Release 1.5 (``1b601a1``)   Survivors after
   ==========  ==========================  ==========================  ===================================
   Sign-off    29 of 30, 19 of 20          30 of 30, 19 of 20          98 (control)
   Seed 2      23 of 30, 16 of 20 (fail)   27 of 30, 17 of 20          7, 18, 28; 97, 108, 109 (control)
   Seed 3      23 of 30, 17 of 20 (fail)   26 of 30, 17 of 20          8, 10, 11, 29; 94, 108, 111
                                                                       (control)
   Seed 4      25 of 30, 17 of 20 (fail)   27 of 30, 18 of 20          5, 23, 24; 91, 106 (control)
   ==========  ==========================  ==========================  ===================================

Every draw now meets both bars. The release 1.4 draws with seeds 2, 3 and 4
failed the bar over all modules::

    FAIL  mutants      1 of 2 items passed, 677 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

and the same draws on commit ``1b601a1`` pass::

    PASS  mutants      2 of 2 items passed, 808 s      (seed 2)
    PASS  mutants      2 of 2 items passed, 910 s      (seed 3)
    PASS  mutants      2 of 2 items passed, 875 s      (seed 4)

3 Survivors and their answers
-----------------------------

Of the 31 survivors of release 1.4's four draws, the new checks catch 16
(mutant 4 of the sign-off draw; mutants 2, 12, 19, 26, 104 and 109 of seed
2; 3, 25, 28, 29 and control 108 of seed 3; 12, 23, 30 and control 108 of
seed 4), and decided proofs show that 11 change no output within the
specified configuration (98 of the sign-off draw; 7, 18 and 97 of seed 2;
8, 10 and control 94 of seed 3; 5, 24 and controls 91 and 106 of seed 4).
Four stay open: mutants 28 and control 108 of seed 2 (one change) and
mutant 11 and control 111 of seed 3, each of which holds a clock gate open.
The draws of commit ``1b601a1`` above came before the answers to mutant 109
of seed 2, mutants 29, 10 and controls 94 and 108 of seed 3 and mutants 23,
24 and controls 91 and 106 of seed 4, and those catches rest on their
faulty copies. The answer to each survivor, its faulty copy and its proof
are given in Logone-NSV Solver Engine: Testbench, section 9.7.

4 Coverage and bench time
-------------------------

The coverage of the RTL rose from 1,863 of 1,909 lines (97.6%) and 773 of
800 branches (96.6%) on commit ``69f6171`` to 1,903 lines (99.7%) and 797
branches (99.6%) on commit ``19aa952``. The six lines and three branches
left cannot be reached within the specified configuration (Testbench,
section 9.6).

The twelve runs took 5.2 s of RTL simulation at 960 MHz on release 1.4's
testbench, and 11.8 s at 960 MHz and 9.9 s at 1.05 GHz on commit
``1b601a1``, each as the sign-off's ``rtl_simulation_s`` on a loaded
machine. The limit is 40 s.

5 Not checked
-------------

The draws of seeds 2 to 4 were not repeated on the final testbench, so the
later catches rest on their faulty copies (``tests/faults/bench/``). The
gate-level runs of the merged testbench are those of runs 044 and 045.
