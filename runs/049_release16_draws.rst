.. ============================================================================
.. 049_release16_draws.rst : mutant draws and faulty copies of release 1.6
.. ============================================================================

Run 049: mutant draws and faulty copies of release 1.6
======================================================

1 Runs
------

Release 1.6 changes the lane timing (vector distance 7): the FMA loses a
stage and takes a forward of every lane's vector write, the lane writes the
vector from a register one cycle earlier, and the sequencer gains the
DISTANCES register. The draws therefore hold new mutants. The four draws
were run on commit ``088ecf0``, whose bench passes its twelve runs at both
levels, each into its own folder::

    signoff run -j 3 signoff/nsv.toml --only design,bench,coverage,mutants --out build/signoff/draw_s0
    signoff run -j 3 signoff/nsv.toml --only design,bench,mutants --seed N --out build/signoff/draw_sN   # N = 2, 3, 4

Every patch under ``tests/faults/bench`` was then run at both levels on
commit ``4dc50b2`` (``088ecf0`` with the product_bits case), and
``s4_m33`` on commit ``e8a727e``::

    tests/faults/bench/run_fault.sh tests/faults/bench/PATCH.patch [RUN ...]
    LEVEL=nsv1050 tests/faults/bench/run_fault.sh tests/faults/bench/PATCH.patch [RUN ...]

with the runs of the table in section 4 named, and ``make proofs`` was run
on the release 1.6 RTL.

2 Draws
-------

All four draws meet both bars (26 of 30 over all modules and 14 of 20 in
control logic). The table gives each draw's figures as the mutants check
reports them, against those of release 1.5 (run 043, commit ``1b601a1``).

.. table:: Mutant draws of release 1.5 and release 1.6

   ==========  ==================  ==================  ===========================================
   Draw        Release 1.5         Release 1.6         Survivors of release 1.6
   ==========  ==================  ==================  ===========================================
   Sign-off    30 of 30, 19 of 20  29 of 30, 19 of 20  1; 98 (control)
   Seed 2      27 of 30, 17 of 20  27 of 30, 18 of 20  7, 18, 28; 97, 108 (control)
   Seed 3      26 of 30, 17 of 20  27 of 30, 18 of 20  8, 10, 11; 94, 111 (control)
   Seed 4      27 of 30, 18 of 20  27 of 30, 19 of 20  5, 24, 33; 106 (control)
   ==========  ==================  ==================  ===========================================

The check proved some mutants equivalent itself, and these do not count as
caught: mutant 25 and control 108 of the sign-off draw, control 106 of seed
2, controls 100 and 106 of seed 3, and mutants 6, 9, 21 and controls 91, 94
and 95 of seed 4. It set aside mutant 15 of the sign-off draw and of seed 4,
each an inverted SRAM address bit, by its rule for changes of RAM idle
pins, unused reads, word order or scan mode, and drew another in its
place. The sign-off draw reads::

    PASS  mutants      2 of 2 items passed, 428 s
            note: survivor 1 (all): rtl/nsv_fma.sv:289: u_lane1.u_fma.tree_carry[5] stuck at 1 in
            'tree_sum[5] & tree_carry[5]', in the logic of u_lane1.u_fma.tree_merged_carry

3 Survivors and their answers
-----------------------------

Two survivors are new. Mutant 1 of the sign-off draw lies in the changed
FMA stage, and mutant 33 of seed 4 in the sequencer's injection waits,
which release 1.6 did not change. Every other survivor is the mutant of the
same place that release 1.5 answered, and its answer stands. The proofs of
those answers were rerun on the release 1.6 RTL (section 5).

.. table:: Survivors of the release 1.6 draws

   ========  ======  ========================  ==============================================  ==================================================
   Draw      Mutant  Place                     Change                                          Answer
   ========  ======  ========================  ==============================================  ==================================================
   Sign-off  1       nsv_fma.sv:289 (u_lane1)  Half adder on column 5 of the product carries   Caught in arith, case product_bits
                                               whenever the sum bit is set
   Sign-off  c98     nsv_stream_out.sv:157     Bit 4 of the next fetch_pair stuck at 0         Proved (release 1.5)
   Seed 2    7       nsv_fadd.sv:25            raw_sum[0] inverted in the leading-zero count   Proved (release 1.5)
   Seed 2    18      nsv_fma.sv:383 (u_lane0)  Alignment limit 77 in place of 73               Proved (release 1.5), rerun on the new FMA
   Seed 2    28,     nsv_event.sv:1184         Event unit activity term stuck at 1             Open (release 1.5)
             c108
   Seed 2    c97     nsv_ring.sv:201           held_data loads during a core reset             Proved (release 1.5)
   Seed 3    8       nsv_load.sv:229           Load port clock gate held open                  Proved (release 1.5)
   Seed 3    10      nsv.sv:620                Reciprocal clock gate enable stuck at 1         Proved (release 1.5)
   Seed 3    11      nsv_clock_gate.sv:10      Clock gate enable of lane 1 stuck at 1          Open (release 1.5)
   Seed 3    c94     nsv_event.sv:1034         generate_peel inverted in second_kind           Proved (release 1.5)
   Seed 3    c111    nsv_event.sv:874          tags_busy stuck at 1                            Open (release 1.5)
   Seed 4    5       nsv_stream_in.sv:70       Gate port window held at 0                      Proved (release 1.5)
   Seed 4    24      nsv_event.sv:487          Ground term of degree_add stuck at 1            Proved (release 1.5)
   Seed 4    33      nsv_sequencer.sv:403      A word does not wait for an injection that it   Open: injection_waits catches the wait of any
                                               reads                                           lane for elements 2 to 23, not for 0 and 1
   Seed 4    c106    nsv_sequencer.sv:752      second_pass set from the gate beat              Proved (release 1.5)
   ========  ======  ========================  ==============================================  ==================================================

Mutant 1 adds 64 units of the lowest product bit whenever the column-5 sum
bit is set and its carry bit is clear. A rounded product hides that, and
every bench case rounds one. The case product_bits has each lane form
``P - F x W`` with P the rounded product of F and W (MACF), so that the
result is the exact rounding error of the product and holds its lowest
bits. Its faulty copy ``s0_m1.patch`` fails arith alone::

    ERROR cycle 25812 arith: case product_bits step 2 beat 2: expected data 32a96b7032a3ed70 user 00 last 1,
    got data 32a96b7032a3e970 user 00 last 1

Mutant 33 removes the arrival wait of the words that read INJ. The draw
names neither the lane nor the element of its instance. The expression stuck
at 0 in every lane fails nine runs besides arith, and in any one lane alone
it fails overrun and patterns, so the survivor is a single instance of it.
The case injection_waits (arith run) reads each injection in one lane alone,
in beat order, with 10 idle cycles before every source beat but the first,
and is reloaded six times so that every lane waits alone for every element
from 2 on. A copy without the wait of lane 2 for INJ[23] fails arith and
overrun. These copies were run on a copy of the worktree and are not kept,
the first four with an earlier form of injection_waits, whose step counts
missed the model's, so their arith results do not count. The first source
beat is not covered, because the testbench sends it without the gap that a
case file gives it (a gap of 30 cycles on that beat gave steps of 191 to 195
cycles after a reload and 168 cycles without one, where the model counts
198), and it arrives before any word can issue. The copy ``s4_m33.patch``
removes the wait of lane 1 for INJ[0] and passes every run at both levels,
so mutant 33 stays open.

4 Faulty copies at both periods
-------------------------------

Each patch was run at 960 MHz and at 1.05 GHz. "Caught" means that every
run named failed (any run, for the rows of all twelve), and the runs that
failed are given in parentheses. The rows whose expected run is none are
the survivors that a proof answers or that stay open, and the two listed
misses, and none of them was caught. Every patch applied to the release 1.6
RTL, at an offset where its file changed, and none needed a rebase.

.. table:: Faulty copies at both levels

   ============================  ==================================  ========================================  ========================================
   Patch                         Run expected                        Caught at 960 MHz                         Caught at 1.05 GHz
   ============================  ==================================  ========================================  ========================================
   core_reset_keeps_acknowledge  reset_core, reset_both              yes (reset_both, reset_core)              yes (reset_both, reset_core)
   cov_event_nan_negate          arith                               yes (arith)                               yes (arith)
   cov_fadd_carry                arith                               yes (arith)                               yes (arith)
   cov_fadd_flush                arith                               yes (arith)                               yes (arith)
   cov_fadd_infinity             arith                               yes (arith)                               yes (arith)
   cov_fadd_infinity_sign        arith                               yes (arith)                               yes (arith)
   cov_fadd_nan                  arith                               yes (arith)                               yes (arith)
   cov_fadd_overflow             arith                               yes (arith)                               yes (arith)
   cov_lane_elim_restore         arith                               yes (arith)                               yes (arith)
   cov_lane_region_add           backpressure                        yes (backpressure)                        yes (backpressure)
   cov_lane_region_mul           backpressure                        yes (backpressure)                        yes (backpressure)
   cov_lane_restore              arith                               yes (arith)                               yes (arith)
   cov_reciprocal_infinity       arith                               yes (arith)                               yes (arith)
   cov_reciprocal_nan            arith                               yes (arith)                               yes (arith)
   cov_reciprocal_zero           arith                               yes (arith)                               yes (arith)
   cov_sequencer_fill_pair       backpressure                        yes (backpressure)                        yes (backpressure)
   cov_sequencer_rep_beyond      backpressure                        yes (backpressure)                        yes (backpressure)
   cov_sequencer_source_short    backpressure                        yes (backpressure)                        yes (backpressure)
   cov_sequencer_step_finish     backpressure                        yes (backpressure)                        yes (backpressure)
   cov_stream_out_current_first  backpressure                        yes (backpressure)                        yes (backpressure)
   cov_stream_out_empty          backpressure                        yes (backpressure)                        yes (backpressure)
   cov_stream_out_zero_beat      none (a listed miss)                no                                        no
   cov_stream_out_zero_constant  backpressure                        yes (backpressure)                        yes (backpressure)
   cov_stream_out_zero_final     backpressure                        yes (backpressure)                        yes (backpressure)
   cov_vector_fill_flag          backpressure                        yes (backpressure)                        yes (backpressure)
   cov_vector_fill_zero          backpressure                        yes (backpressure)                        yes (backpressure)
   dropped_header_data_passes    reset_core, reset_ring, reset_both  yes (reset_both, reset_core, reset_ring)  yes (reset_both, reset_core, reset_ring)
   event_clock_gate_test_enable  all twelve                          yes (12 runs)                             yes (12 runs)
   forward_early                 arith                               yes (12 runs)                             yes (12 runs)
   forward_no_write_filter       arith                               yes (arith)                               yes (arith)
   late_set_early                overrun, ring                       yes (overrun, ring)                       yes (overrun, ring)
   late_set_late                 overrun, ring                       yes (overrun, ring)                       yes (overrun, ring)
   limit_write_idle_late         ring                                yes (ring)                                yes (ring)
   node_table_gate_test_enable   all twelve                          yes (12 runs)                             yes (12 runs)
   overrun_clear_wins            overrun                             yes (overrun)                             yes (overrun)
   overrun_set_early             overrun                             yes (overrun)                             yes (overrun)
   overrun_set_late              overrun                             yes (overrun)                             yes (overrun)
   ring_reset_keeps_handshake    reset_ring                          yes (reset_ring)                          yes (reset_ring)
   s0_m1                         arith                               yes (arith)                               yes (arith)
   s0_m98                        none (proved)                       no                                        no
   s2_m104                       folds                               yes (arith, folds)                        yes (arith, folds)
   s2_m109                       rectifier                           yes (arith, rectifier)                    yes (arith, rectifier)
   s2_m12                        reset_core                          yes (reset_core)                          yes (reset_core)
   s2_m18                        none (proved)                       no                                        no
   s2_m19                        folds                               yes (folds)                               yes (folds)
   s2_m2                         ring                                yes (backpressure, ring)                  yes (backpressure, ring)
   s2_m26                        folds                               yes (folds)                               yes (folds)
   s2_m28                        none (open survivor)                no                                        no
   s2_m7                         none (proved)                       no                                        no
   s2_m97                        none (proved)                       no                                        no
   s3_c108                       arith                               yes (arith)                               yes (arith)
   s3_c111                       none (open survivor)                no                                        no
   s3_c94                        none (proved)                       no                                        no
   s3_m10                        none (proved)                       no                                        no
   s3_m11                        none (open survivor)                no                                        no
   s3_m25                        folds                               yes (folds)                               yes (folds)
   s3_m28                        folds                               yes (folds)                               yes (folds)
   s3_m29                        arith                               yes (arith)                               yes (arith)
   s3_m3                         patterns                            yes (backpressure, patterns)              yes (backpressure, patterns)
   s3_m8                         none (proved)                       no                                        no
   s4_c106                       none (proved)                       no                                        no
   s4_c108                       folds                               yes (folds)                               yes (folds)
   s4_c91                        none (proved)                       no                                        no
   s4_m23                        folds                               yes (folds)                               yes (folds)
   s4_m24                        none (proved)                       no                                        no
   s4_m30                        folds                               yes (folds)                               yes (folds)
   s4_m33                        none (a listed miss)                no                                        no
   s4_m5                         none (proved)                       no                                        no
   store_read_held_by_beat       ring                                yes (ring)                                yes (ring)
   sync_one_stage                none (a listed miss)                no                                        no
   ============================  ==================================  ========================================  ========================================

Every patch that a run must catch was caught at both levels, by the same
runs. Four copies now also fail a run other than their own: s2_m104 and
s2_m109 arith (vector_forward, elim_branches), s2_m2 and s3_m3
backpressure. The two listed misses stay. cov_stream_out_zero_beat changes
a mux whose two arms both give zero, and sync_one_stage removes a
synchronizer stage, which the RTL simulation without metastability cannot
see. s0_m1 and s4_m33 are new.

5 Proofs
--------

``make proofs`` on the release 1.6 RTL, unchanged since ``088ecf0``, gave
16 proofs as expected and 0 not, as in release 1.5::

    ok    s0_m98 (pass as expected, 46 s)
    ok    s2_m7 (pass as expected, 7 s)
    ok    s2_m18 (pass as expected, 4 s)
    ok    s2_m97 (pass as expected, 40 s)
    ok    s3_m8 (pass as expected, 1 s)
    ok    s3_m10 (pass as expected, 6 s)
    ok    s3_m10_open (fail as expected, 6 s)
    ok    s3_c94 (pass as expected, 14 s)
    ok    s3_c94_open (fail as expected, 15 s)
    ok    s4_m5 (pass as expected, 44 s)
    ok    s4_m24 (pass as expected, 83 s)
    ok    s4_m24_open (fail as expected, 12 s)
    ok    s4_c91 (pass as expected, 1 s)
    ok    s4_c91_open (fail as expected, 1 s)
    ok    s4_c106 (pass as expected, 25 s)
    ok    s4_c106_open (fail as expected, 1 s)
    16 proofs as expected, 0 not

6 Coverage
----------

The sign-off draw's coverage reached 1,922 of 1,928 lines (99.69%) and
802 of 805 branches (99.63%), against 1,903 of 1,909 lines and 797 of 800
branches in release 1.5 (run 044). The new RTL adds 19 lines and 5
branches, and all are reached. The six lines and three branches left are
those of release 1.5 (the skid buffers of ``nsv_stream_in.sv`` at lines 88
and 96, and the else arm of ``nsv_event.sv:659``), for the reasons of
Logone-NSV Solver Engine: Testbench, section 9.6. There is no new hole.

The bench with both new cases passes its twelve runs at both levels on
commit ``f894a89`` (``signoff run -j 3 signoff/nsv.toml --only
design,bench`` and the same with ``signoff/nsv1050.toml``), with
``rtl_simulation_s`` 10.9 s at each level and the worst quiet and event
steps unchanged at 238 and 952 cycles.

7 Not checked
-------------

The draws ran before product_bits and injection_waits were added, so
mutant 1 of the sign-off draw is caught on its faulty copy, not in a new
draw. The patches of the release 1.5 survivors were rerun on the new RTL,
but the open survivors of release 1.5 got no new attempt. The waits for
injections 0 and 1 stay untested (section 3). No gate-level run was made.
