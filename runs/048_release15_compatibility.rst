.. ============================================================================
.. 048_release15_compatibility.rst : release 1.5 programs on release 1.6
.. ============================================================================

Run 048: release 1.5 programs on release 1.6
============================================

1 Run
-----

Release 1.6 shows a lane write to W, XR, XC or BR to an operation issued 7
cycles after its producer, where release 1.5 showed it after 9 (Logone-NSV
Solver Engine: Programming Model, section 6). A release 1.5 program keeps
its results on release 1.6 unless one of its lane reads is issued 7 or 8
cycles after a write to the same element, since that read saw the old
value on release 1.5 and sees the new one on release 1.6. The release 1.5
case files (tests/cases/release15, written by
``python3 model/cases.py --timing release15 --out tests/cases/release15``
and byte for byte equal to the case files of release 1.5) were searched for
such reads by the reference model with this command::

    python3 model/report.py --compatibility tests/cases/release15 --workers 8 \
        --list tests/cases/release15/compatible.txt

The command replays every file with the release 1.5 timing and records, for
each section that runs, every lane read of a vector element and every
lane write to one, on the issue cycles without injection waits. Writes that
the vector unit ignores (INJ, BG, and W, XR or XC at index 24 or more) are
not counted. It lists each read issued 7 or 8 cycles after a write to the
same element (same region and index) by an earlier word of the same
section, with the section, both issue cycles counted from the section's
first cycle, the element, the distance and both word addresses. The same
pair found on several steps is listed once. Each file is then replayed
again with the release 1.6 timing, which shows whether its expected beats
and step markers still hold.

2 Results
---------

Of the 43 release 1.5 cases, 24 hold such reads and 19 hold none. The
counts of the 24 are given below. All but one of the reads lie in
elimination sections, most of them XR and XC reads. The host compiler
lets a write issue ahead of an earlier read of the same element when it
becomes visible after that read, so on release 1.5 these reads take the
value from before the write, and on release 1.6 they take the written one.

.. table:: Release 1.5 cases with reads 7 or 8 cycles after a write

   ===============  =====  ==========  ==========  ===========  =====  ========================
   Case             Reads  Distance 7  Distance 8  Elimination  Solve  Replay on release 1.6
   ===============  =====  ==========  ==========  ===========  =====  ========================
   buck                 1           0           1            1      0  differs
   classes              5           3           2            5      0  differs
   conducting          10           4           6           10      0  differs
   elim_marks           1           0           1            1      0  differs
   event_solve          1           0           1            1      0  differs
   floating_chain       6           2           4            6      0  differs
   folds                7           3           4            7      0  differs
   ground_ends          8           5           3            8      0  differs
   lanes3_192          40          23          17           40      0  differs
   latency              1           0           1            1      0  differs
   load                 5           2           3            5      0  differs
   overrun              2           1           1            2      0  differs
   peel_pair            4           2           2            3      1  matches
   rectifier            4           2           2            4      0  differs
   sep7                41          25          16           41      0  differs
   sep7_devices        36          25          11           36      0  differs
   sep7_gaps           41          25          16           41      0  differs
   sep8                39          24          15           39      0  differs
   sep8_devices        39          24          15           39      0  differs
   sep8_gaps           39          24          15           39      0  differs
   sep8_open           39          24          15           39      0  differs
   sep8_table          39          24          15           39      0  differs
   workload             3           0           3            3      0  differs
   workload_gaps        3           0           3            3      0  differs
   ===============  =====  ==========  ==========  ===========  =====  ========================

Two of the rows printed for buck and conducting show the form of the
table::

   case             section              write  read  element  distance  words
   buck             elimination 0-39        22    30  XC[0]           8  16, 19
   conducting       elimination 0-341        5    12  XC[23]          7  5, 12

No listed read has a word that reads INJ issued after its write and at or
before the read. This agrees with the rule of the Programming Model,
section 6, for words that read INJ, under which no read relies on an old
value across an injection wait.

The latency read is the deliberate one of that case, a FOLDROW one cycle
short of the vector distance. peel_pair keeps its expected beats and step
markers on release 1.6 in the model, but it is not listed, because the
list is decided by the reads alone and not by the values that one set of
injections gives.

The 19 cases without such a read, which can run unchanged on the release
1.6 RTL, are the following:

   arith, elim_branches, fill, hub, ignored_writes, islands, islands_order,
   listed24, overrun24_b0, overrun24_b32, peel_specials, pivot_end,
   pivot_specials, port_edges, restore_elim, specials, sweep, wide,
   wide_closed

Each of them also replays with the release 1.6 timing with every expected
beat and step marker equal. The command writes them, one name a line, to
tests/cases/release15/compatible.txt for the testbench, and it exits 1 when
a case without such a read does not replay on release 1.6. The command
finds the deliberate early read of the latency case, which shows that the
search sees a read one cycle short of the distance.

3 The release 1.6 RTL
---------------------

The compatibility run of the testbench (Logone-NSV Solver Engine:
Testbench, section 4.1) played the 19 listed cases on the release 1.6 RTL
of commit ``11ae868`` at both levels, and every step matched::

    make bench-compatible
    pass run/test=compatible,cases=release15: BENCH PASS
    bench_compatible: nsv PASS, RTL simulation 1.339 s
    bench_compatible: nsv1050 PASS, RTL simulation 1.828 s

Each of the other 24 cases was then played alone by the same run, from a
folder holding only its file and a list naming it (``COMPATIBLE_CASES=``
that folder, at 960 MHz). The 23 cases that the model's replay gives as
different fail on the RTL, and peel_pair, which the model replays
unchanged, passes. The first failure of the buck case shows the kind::

    ERROR cycle 4139 compatible: case buck step 0 beat 0: expected data 421fab0d421fab0d
        user 00 last 0, got data 4220045d4220045d user 00 last 0

The RTL and the reference model therefore agree on all 43 release 1.5
programs. A release 1.5 program is not checked by the engine, so the host
must read DISTANCES before a load (Solver Engine: Interface, section 4.3).
The whole sign-off runs the compatibility run at both levels among the
project's own checks (run 051).
