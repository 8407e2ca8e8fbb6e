.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

==========================================
Logone-NSV Solver Engine: Design Review
==========================================

1. Findings of the first review
===============================

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case. The table gives the case, its
severity, the fix that the design carries, and the test or run that covers
it. Bench runs are named as ``+test=NAME`` of the top-level testbench, and
model runs by their command.

.. table:: First review

   =====  =====================================================  ========  ======================================================  ===========================================
   ID     Failing case                                           Severity  Fix                                                     Covered by
   =====  =====================================================  ========  ======================================================  ===========================================
   DR-1   A dense row (hub of 23, or row 18 under 17 leaves and  Critical  12 partial-sum registers a lane; row sums split and     ``model/report.py`` on hub, sep7, sep8;
          a 7-node separator) summed serially: quiet step                  accumulated as terms become ready                       bench run patterns (FIGURE quiet and event
          300 to 360 cycles, event step over 1,100                                                                                 step cycles)
   DR-2   A diode re-solve started from the first solve's x,     High      Injection copy (INJ), separate from W; branch buffer    Bench runs rectifier and overrun
          and 24 vector registers had no room for currents                 (BR) of 32
   DR-3   Newton-Raphson reciprocal gives R of 14 to 22          High      Radix-4 digit recurrence, R = 7                         Synthesis of the reciprocal alone at SS;
                                                                                                                                   ``model/report.py`` with R as a parameter
   DR-4   No place to hold the pivot product, so the pivot       High      PROD into a partial sum while the reciprocal runs,      ``model/report.py`` on sep8
          loop took 32 cycles a level                                      then PUPD (a - p x R)
   DR-5   Quiet-step tail too short for currents, test and       High      Tail budgeted as currents and test plus drain           Bench run workload, FIGURE
          output                                                                                                                   quiet_step_cycles
   DR-6   Stale or NaN factors after reset, load or a singular   High      ``factors_valid`` forces the event path; singular mark  Bench runs load, arith, reset_core
          pivot                                                            held until a clean elimination
   DR-7   Reset did not reach flops behind closed clock gates    High      Every clock gate open while its domain is in reset      Four-state reset simulation; bench run
                                                                                                                                   reset_core (load in the first cycle)
   DR-8   Ring access during a core reset waited, was lost or    Medium-   Core reset state synchronized into the ring domain;     Bench runs ring, reset_core, reset_ring
          ran late; ring reset lost the node address             high      IN_RESET and BUSY answered at once; re-enumeration
   DR-9   Four 16-bit slots filled the schedule word, and five   Medium    14-bit header (class, mod, aux) and five 10-bit slots   Model encoder field checks for 3 to 5
          lanes needed 80 bits                                             in 64 bits; row and column from the index table         lanes; ``model/report.py`` words used
   DR-10  A Booth multiplicand bit feeds 26 selectors            Medium    Two copies of each multiplicand register, in the clone  Register fanout check on the synthesized
                                                                           record                                                  and placed netlists
   DR-11  165 x 110 um gives 52.3%, not 54%                      Low       Outline computed from the synthesized area              Floorplan target check (utilization)
   DR-12  The load port has about 388 ps inside the block        Low       Budget corrected; load port registered at its pins      Placed timing on load_* paths
   DR-13  A closed leg switch zeroes a row and makes a zero      High      Merged and floating rows become identity rows (CLEAR)   Bench run folds; model physics check
          pivot; NaN spreads                                               after folding                                           (``model/check.py``)
   DR-14  The forward start value at P must be b_P + b_A         Medium-   Fold words (VLD, VADDR, VSTC) build the folded right-   Bench run folds with non-zero injections
                                                                 high      hand side from INJ at the start of every solve
   DR-15  Switch and branch currents had no lane-readable        Medium    Residuals into XR by MACS; device currents by the       Bench runs rectifier and folds; model
          operands                                                         event unit on the spanning tree; conductances in BG     physics check
   DR-16  Forward words read stale injections; next-step beats   Medium    Arrival flags stall INJ reads; one step in flight;      Bench runs backpressure and load
          overwrote a held solution; a load split across steps             load arbitration
   DR-17  Flush-to-zero order was open; a huge pivot's           Low       Flush after rounding; a reciprocal that flushes to      Bench run arith; unit vectors of the FMA
          reciprocal flushed unnoticed                                     zero is singular                                        and the reciprocal
   DR-18  One node-table word per switch and diode overflowed    Low       One word per device (switch, diode or both) and one     Model writes the largest node table
          128 words                                                        per node: 56 of 128 words
   =====  =====================================================  ========  ======================================================  ===========================================

2. Findings of the second review
================================

A second reading of the plan raised the cases below. Each was settled in the
specification and given a test.

.. table:: Second review

   =====  =====================================================  ==============================================================  ===========================================
   ID     Case                                                   Resolution                                                      Covered by
   =====  =====================================================  ==============================================================  ===========================================
   SR-1   Series switches: the residual of the middle node is    Device currents are sums of residuals beyond the device on the  Model physics check; bench run folds
          not the current of either switch                       spanning tree of the merged group, built in device order; a
                                                                 device that closes a loop carries zero current
   SR-2   A floating group of two or more nodes is singular or   Islands from the host; the lowest node of every group with no   Model physics check; bench run folds
          takes an arbitrary potential                           path to ground gets an identity row at 0 V
   SR-3   Dense row sums need several dependent additions        Row sums are budgeted by their reduction depth in the model's   ``model/report.py`` on sep7;
                                                                 scheduler, with the accumulation forward path (one addition     bench run patterns
                                                                 every 6 cycles) and MACs that write W; the forward
                                                                 substitution runs inside the elimination section and the
                                                                 solve after it starts at EVENT_SOLVE; every step is within
                                                                 its budget
   SR-4   Folds were missing from the elimination budget         Every possible fold is in the elimination section and in the    ``model/report.py`` on sep7;
                                                                 model's cycle count; with the forward substitution inside the   bench run patterns
                                                                 elimination, UPDPUB and FIN by R every event step is within
                                                                 960
   SR-5   A gate beat and a load beat accepted in one cycle      When idle only one port is granted, the load port first, and    Bench run load
                                                                 its ready rises after the grant
   SR-6   A core reset inside an input packet shifts later       A core reset ends every open packet; the masters restart at a   Bench run reset_core
          injections                                             first beat
   =====  =====================================================  ==============================================================  ===========================================

3. Findings of the review of the event-step change
==================================================

The forward substitution inside the elimination section, ``EVENT_SOLVE``,
UPDPUB and FIN by R changed the architecture after the first review, so the
requirements and the specification were read again against it. A reading of
the landed design added the later rows. The table gives each case, its
severity, its resolution and the test or run that covers it, with the state
of each at run 021.

.. table:: Third review

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   TR-1   A word that reads INJ waits with only the issue held,  High      Fixed. No timed write-after-read pair is open across a word     Bench run backpressure (workload_gaps,
          so a read timed to come before a write can see it                that reads INJ (Programming Model, section 6). The compiler     sep7_gaps and sep8_gaps with 10 idle cycles
          after a source gap. The workload and rectifier                   schedules so, and the model refuses a schedule that breaks it   before source beats 1 to 4, exact cycle
          programs broke it: with 10 idle cycles before source             and takes the idle cycles before each source beat               counts; sep7 and sep8 with random gaps);
          beats 1 to 4, workload event step 0 gave W[0] =                                                                                  model/check.py; run 021
          199.7507 for 199.2531 and the next quiet steps reused
          the factors. sep7 and sep8 kept the rule
   TR-2   32 devices and 32 outputs on the separator patterns    High      Open. The event unit joins two devices a map update cycle,      Bench run patterns (sep7_devices,
          exceed both step budgets: 291 and 1,112 cycles                   writes the +0 currents by a slot mask and reads both voltages   sep8_devices); run 021; the sign-off's
                                                                           of an open diode in one cycle: 260 and 1,017. Four devices a    pending list
                                                                           cycle missed the clock by 570 ps. The 32 outputs alone add 14
                                                                           beats to the quiet step
   TR-3   EVENT_SOLVE outside the solve section had no stated    Low       Fixed. The whole solve section then runs after an elimination   Bench run rectifier (event_solve case,
          outcome, and a host that never wrote it re-ran the               (Programming Model, section 8.1)                                which failed on the earlier sequencer)
          elimination as the solve
   TR-4   A gate beat soon after a node-table load waits for     Medium    Fixed in the specification. The host keeps 60 cycles from the   Bench run patterns (sep8_table, 1,004
          the table copy: sep8 step 5 takes 1,004 cycles at a              last node-table beat to the next gate beat (Interface, section  cycles as the model); every counted step
          gap of 3                                                         2.4). The model counts the wait, and the bench fails on any     equals the model
                                                                           cycle difference from the model
   TR-5   Wrong beats reported across a core reset, with W not   Low       Already handled. Not reproduced with W, BR, XR, XC and every    Bench run reset_core (fill, then four cases
          cleared by the reset                                             partial sum at random values. The model marks that state        after a reset of minimum length)
                                                                           undefined after a core reset or a load and refuses a read
                                                                           before a write (Programming Model, section 8.5)
   TR-6   The hand-off abstract blocked every layer over the     High      Fixed. The abstract leaves the corner open on the implant       make check-handoff (top-level read-back)
          northeast keep-out, so the chip could not place its              layers and M1 to M4
          monitor there
   TR-7   An engine whose ring reset is pulsed alone takes a     Low       Fixed. Every node adds one to the ``node`` field of an          Bench run reset_ring (a ring of eight, the
          ring address that another engine already holds                   enumerate packet, and only an unaddressed node takes it         engine's ring reset alone mid-traffic, the
                                                                           (Interface, section 5.1), so the host's next enumeration gives  enumeration, every address and the count,
                                                                           the reset node its ring position again                          then all eight reset together)
   TR-8   Scan chains crossed clock-gate branches and took       Low       Fixed. The chains follow the clock gates                        Runs 020 and 021; make scan-shift
          1,536 of 2,456 hold buffers
   =====  =====================================================  ========  ==============================================================  ===========================================

4. Findings of the review of the control-phase overlap
======================================================

Running the device pass and the output alongside the numeric sections
(Logone-NSV Solver Engine: Plan, section 12) changes the order of a step,
so the plan was read against the requirements before the model was
changed (CR-1 to CR-4), and the changed specification was read again once
the model and its figures stood (FR-1 to FR-8). FR-9 came from the first
form of the sweep case on the bench (Logone-NSV Solver Engine: Testbench,
section 7.3). The table gives each case, its severity, its resolution and
the test or run that covers it.

.. table:: Review of the control-phase overlap

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   CR-1   Event step with a re-solve and a second diode change,  High      Fixed. The ``tlast`` beat waits for the last pass's decision    Bench run overrun (overrun24_b0 and
          N = 24, B = 0: with beats sent as soon as their                  and carries the overrun mark alone, and the step, with the      overrun24_b32, a gate beat and a load
          values are final, the last beat is accepted before               ports, the idle state and the counts, ends only after the       offered in the first cycle allowed); every
          the second pass ends, so the next event check reads              pass has written the diode states (Programming Model, 8.1 and   beat and step count against the model
          the old diode states                                             8.4; Interface, 2.1)
   CR-2   A diode conducting between two non-ground nodes in a   High      Fixed for the values: the current waits for the residual's      Model report (runs/model_cycles.csv);
          quiet step reads a residual that the solve writes                mark, and the compiler issues the residuals that diode          bench run patterns (conducting)
          last, so the pass decides after the section                      currents read first. The budget stays missed on the conducting
                                                                           case (262 cycles), whose solve section alone takes 221
   CR-3   Switch from node 1 to node 3, diode from node 3 to     High      Fixed. A read of Q[m] waits for the mark of XR[m] when m is     Bench run patterns (peel_pair, XR[1] and
          ground: a peel entry started on XR[1] alone reads                merged, and the entries keep their peel order                   XR[3] of opposite signs, against the
          XR[3] before its residual is written, and the                                                                                    model)
          diode's current can take the wrong sign
   CR-4   The area left within the floorplan check's point is    Medium    At most 55.0% starting utilization in the fixed outline. The    make check-floorplan (54.4%); run 024
          smaller than the last widening of the map join took              marks take no storage in flight and the ground sweep reuses
                                                                           the map stages. The four-device join (+855 um2) is not built
   FR-1   Both budgets still missed at 32 devices and 32         High      Open. sep7_devices meets both (225 and 927). sep8_devices       Model report; bench run patterns; the
          outputs on eight-level patterns, and the first                   takes 245 and 983, sep8_open 259 and 997, conducting 262 and    sign-off's pending list
          conducting case had nine levels                                  1,032. The conducting case was rebuilt at eight levels. The
                                                                           misses stand in the pending list (Plan, section 12)
   FR-2   The RTL holds the pass for the sweep of the devices    Medium    Fixed. The pass start includes the sweep, elimination begin +   Bench run patterns (sweep case, in which
          with both ends at ground, which the specification                ceil(D/2) (Programming Model, 8.4), in the model and the RTL.   the term sets every pass start after an
          and the model did not give                                       Only an elimination written by hand ends early enough for the   elimination); ``model/check.py`` checks
                                                                           term to bind, because a compiled one takes 19 cycles or more    the start on that case
                                                                           and the sweep 16 at most
   FR-3   A lane write and a device current into one BR slot     Medium    Fixed in the specification. The lanes must not write a BR slot  ``model/check.py`` (the model refuses such
          in the same solve section have no stated outcome                 that a device with an output owns (Programming Model, 6), and   a program)
                                                                           the model refuses such a program
   FR-4   The step end, the first cycle of the port grants, the  Medium    Fixed in the specification (Interface, 2.1 and 2.3)             Bench run overrun (first allowed cycle);
          count updates and the sticky overrun bit were not                                                                                the rest by text only
          given to the cycle
   FR-5   A MARK placed too early has no stated outcome          Low       Fixed in the specification: the engine's behavior is undefined  ``model/check.py --bad-mark``
                                                                           and the model refuses the schedule
   FR-6   Stale or repeated text on the diode reads, the flag    Low       Fixed in the specification                                      Text
          clear, odd N and the drain
   FR-7   The changed specification still held the old           Low       Fixed by the merge. The counting rule stands (Interface, 5.1)   Bench run reset_ring
          enumeration rule
   FR-8   A write whose data flit is lost in another node's      Low       Fixed in the specification (Interface, 6). The host treats a    None
          ring reset is answered ACCEPTED and never done                   packet that comes back without its data flit as lost
   FR-9   An elimination that ends on its PIVOT takes 2 cycles   Low       Fixed in the specification and the model to the RTL. A section  Bench run patterns (pivot_end case, every
          more in the RTL than in the model (89 for 87 in step             ends no earlier than 13 cycles (R + 6) after its last PIVOT     compared step at the model's count);
          0 of pivot_end), because the sequencer waits for the             (Programming Model, 6). No compiled program reaches the term,   ``model/cases.py --verify``
          reciprocal                                                       since its SETR follows the PIVOT by R + 1 or more
   =====  =====================================================  ========  ==============================================================  ===========================================

5. Findings of the review of the release 1.3 recovery
=====================================================

The recovery plan and its targets were read against the requirements, the
landed plan, the power breakdown and the kit's SRAM views before the job
began. Each finding's fix is part of the job, and the table gives the
check or run that covers it.

.. table:: Review of the release 1.3 recovery

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   RR-1   Banks moved beside lanes that the placer puts east of  Serious   Fixed. The check's bank rule follows the new plan: banks in     ``make check-floorplan`` on the release 1.3
          the centre break the check's quadrant table, and its             one column in the east half, pins toward the lane's register    floorplan; its planted faults (a bank
          planted fault finds bank 0 only when mirrored                    centre, read pins farther from the vector than the lane, and    turned away from its lane, two banks
                                                                           the plan's order from north to south; changed with its faults   swapped) fail
                                                                           and the macro script in one commit (Plan, section 14)
   RR-2   The SRAM enables are already qualified and the views   Serious   Fixed. The breakdown gives the SRAM power by part (fixed        Run 030 (power by part and duties); the
          charge every clock edge, so enables save nothing, and            estimate, leakage, clock-edge energy) and the duties; the       release 1.3 power figure of the whole sign-
          idle time is 1.5% of the workload                                means are clock gates on every macro clock (Plan, section 14)   off on the locked workload
   RR-3   The lane-to-bank baseline quoted was release 1.0's     Serious   Fixed. ``scripts/lane_distance.py`` measures the baseline on    ``make lane-distance`` on run 028's DEF
                                                                           release 1.2's routed DEF: 118.1, 102.8 and 49.5 um              (run 030) and on the release 1.3 DEF
   RR-4   A drop of 2.0% and 2.35% passes 2.5% alone but not     Serious   Fixed. Each rail's drop is read against release 1.2's (VDD      Sign-off IR figures by rail, release 1.2
          with the chip's share, and the worst drop sits at a              1.77%, VSS 2.25%); the goal bounds the worst rail, since the    against 1.3, in the release record
          bank that moves into dense logic                                 sign-off gives no figure by rail
   RR-5   The worst hold paths are scan hops between near flops  Serious   Fixed. The hold record classes each buffer and worst endpoint   ``make hold-record``, release 1.2 against
          that no skew separates, and the repair works to a                (scan hop, SRAM input, port, other); the ECO stage repairs      1.3 (runs 030, 032 and the release record)
          margin of 0                                                      every missed end to a margin of 12 ps; buffers are counted
                                                                           after the last repair
   =====  =====================================================  ========  ==============================================================  ===========================================

6. Findings of the review of the release 1.3 plan
=================================================

Plan section 14 was read once more against the requirements, with the
kit's timing views, by a reader who had no part in it, before its changes
were merged.

.. table:: Review of the release 1.3 plan

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   PR-1   A macro gate of the wrapper's ICGx1 at leaf level      Serious   Slew fixed, delay left: the tree stage moves each gate beside   Sign-off electrical and clocks checks (run
          gives 357 ps of slew at SS and clocks the macro one              its clock pin, hangs it on the net above the nearest leaf and   036); hold record's SRAM class (run 036)
          gate delay late, which costs setup out of the macros             sizes it to ICGx4 (ICGx1 took 2,252 hold buffers, run 034).
          and hold into them                                               The macros are still clocked 23 to 37 ps after the launching
                                                                           registers at FF; the SRAM class fell from 456 to 254 buffers
                                                                           and setup holds +33.4 ps
   PR-2   The gate's enable setup (67 ps at SS) takes more than  Medium    Open as a figure: the setup goal of +30 ps at SS holds over     Sign-off setup at SS, both modes
          the 2 ps allowed, on enables that share a launch                 every path, the gate enables included
          register with the bank read address
   PR-3   A minimum scan hop moves same-leaf hops into a         Serious   Fixed. The minimum hop was tried and dropped (run 032: wire     Run 032; hold record by class
          costlier class and adds scan wire                                +37,000 um, worst hold worse); the ECO stage repairs to a 12
                                                                           ps margin instead
   PR-4   Repair of scan inputs alone leaves a functional and a  Medium    Fixed. The margin applies to every missed end in both modes     Sign-off hold at FF, func and shift
          port endpoint under +10 ps
   PR-5   The buffer target has no mechanism class by class      Medium    Fixed by measure: the count after the last repair is read       Hold record, release 1.2 against 1.3
                                                                           class by class against release 1.2 (1,428)
   PR-6   "Bank on the far side of its lane" has no legal place  Medium    Fixed. The trial placement with free banks puts the lanes east  Run 033; ``make check-floorplan``; ``make
          beside the solution store and the keep-out                       of the vector; the banks stand in one column 46 um in from the  lane-distance``
                                                                           east edge over the lower 85% of the core, clear of the store's
                                                                           halo
   PR-7   One goal on the worst rail lets VDD rise               Medium    Open as a check: the sign-off gives no figure by rail, so the   Release record's IR table by rail
                                                                           goal bounds the worst rail and the record reads each rail
                                                                           against release 1.2
   PR-8   The wire target's derivation names classes too small   Medium    Fixed in the plan: a new layout of the folded RTL on the old    Runs 031 and 033; sign-off wire length
          to make the cut                                                  floorplan already gives 818,084 um (run 031), from the
                                                                           vector's and the unnamed nets' wire
   PR-9   The power target rests on a light workload and a       Medium    Accepted and stated: the figure is an estimate on the locked    Sign-off power on the workload
          placeholder energy per edge                                      workload; a full-size case was not measured
   PR-10  Word gates of the vector add scan hops across gates    Low       Not built: the vector's gates (one a region) were tried and     Run 034
                                                                           not kept, since the port registers' hold buffers rose
   PR-11  Plan section 6 keeps every gate open in reset, the     Low       Fixed in the plan: a macro gate follows its macro's enable      ``make reset-xcheck``
          macro gates follow their enables                                 alone, which the models treat as no access in reset
   =====  =====================================================  ========  ==============================================================  ===========================================

Minor: the power derivation's 8.5 mW is 8.42 mW, the 14 endpoints under
+10 ps are 12 scan hops, one functional and one port endpoint, and the
70 to 80% duty applies to the six gated macro clock pins only.

7. Findings of the review of the release 1.4 speed grade
========================================================

The plan of the speed grade and its limits file were read against the
requirements, the landed plan, the integration notes, the constraints and
the release 1.3 sign-off record before the grade's first layout run. Two
serious and two medium findings were shown, each with its failing case.

.. table:: Review of the release 1.4 speed grade

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   SG-1   The chip's 1.62% and 1.66% with the block's 0.88% and  Serious   Fixed. The goal of ``nsv1050`` holds the worse rail to 0.73%,   Sign-off IR drop at 1.05 GHz (runs 039 and
          0.84% use the whole 2.5%; at 1.05 GHz both rails                 the lower of the two bounds. Each SRAM gets M5 straps of its    041); release record's IR table by rail
          would sum to about 2.66%                                         own to its M4 pins and the core's M6, with no macro halo, and
                                                                           the schedule channel gets straps at both ends (run 039). The
                                                                           integration notes restate the chip's share at both grades
   SG-2   ``source_tvalid`` enables 65 skid registers and the    Serious   Fixed by the layout at the grade: the port table of release     Port table at both grades (runs 038 and
          source inputs would be about 33 ps short at 952.3 ps             1.3 at 952.3 ps keeps +33.5 ps on the source inputs (run 038),  041); sign-off slack and electrical checks
                                                                           and the layout closed at 952.3 ps keeps every stream port       at 1.05 GHz
                                                                           above 40 ps, with each driver at 24 loads at most. The enable
                                                                           copies and the pin placement of the skid registers were not
                                                                           needed, so none was built
   SG-3   The reciprocal's digit loop (-55.8 ps) launches and    Medium    Fixed. The reciprocal alone at SS meets 952.3 ps by 3 ps (run   Run 038 (reciprocal alone); sign-off setup
          captures at the same registers, so skew and retiming             038); synthesis at high effort with buffer trees, and plain     of the loop at 1.05 GHz (run 041)
          cannot shorten it                                                digit flops outside the chains, close the placed loop with no
                                                                           fourth cycle and no skew (run 040)
   SG-4   0.9524 ns rounds 1/1.05 GHz up                         Medium    Fixed in the lock: 0.9523 ns, and the constraints take 952.3    ``signoff validate`` of the limits file;
                                                                           ps from the configuration's mode variable                       the sign-off's sdc check at both grades
   =====  =====================================================  ========  ==============================================================  ===========================================

8. Findings of the review of the release 1.4 plan
=================================================

Plan section 15 was read against the requirements, the speed-grade review,
the limits, goals and constraints of both grades and the analysis of run
038, by a reader who had no part in it, while the closure runs of run 040
were landing.

.. table:: Review of the release 1.4 plan

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   R4-1   Three digit flops of the reciprocal left out of the    Serious   Fixed. Every flop is a scan flop again (commit ``ab318e1``);    ``make check-floorplan`` with the planted
          chains break full scan, for about 2 ps of gain                   the loop keeps +21.4 ps on the layout timer (run 040, step      plain flop; ``make scan-shift``; sign-off
                                                                           14)                                                             setup at 1.05 GHz (run 041)
   R4-2   The IR goals assume 48 mW an engine while the power    Medium    Open as a goal, fixed as a record: the goals were set before    Release record's IR table by rail (run
          goals allow 53.0 and 48.0 mW; at 53 mW the VSS                   the first layout run and stay. The release record derives each  041)
          bound is about 0.56%                                             rail's bound again from the measured power of each grade and
                                                                           reads each rail against it
   R4-3   The notes restate neither the chip's share at both     Medium    Fixed. Integration notes section 4.6 gives the grade, the SDC   ``make check-handoff`` at both grades (run
          grades nor that STEP_LIMIT returns to 960 after a                set of each grade, the port table and the chip's share at both  041)
          core reset                                                       grades, and the STEP_LIMIT write after every core reset
   R4-4   The hold margin of 13.5 ps rests on one sample of the  Minor     Read in the whole run: sign-off hold at FF at both grades and   Sign-off hold at FF (run 041); hold record
          layout against the sign-off                                      the hold record by class                                        by class
   R4-5   SLVT, SRAM and port figures stated loosely or without  Minor     Fixed in the plan: run 038's exact figures, the SRAM paths as   Plan section 15
          their run                                                        estimates, and each means figure with its run
   R4-6   Only the workload runs at the grade's period; the      Minor     Fixed in release 1.5: the 1.05 GHz level reads a design         Bench and gate-level runs of ``nsv1050``
          ring and reset runs keep the 960 MHz clock ratio                 description with clk at 0.9523 ns, so every run of that level   at 952 ps (run 044)
                                                                           runs at its period
   R4-7   The scan ports' comment calls 520 ps half a core       Minor     Fixed (commit ``911a9e3``)                                      Sign-off sdc check at both grades (run 041)
          period
   =====  =====================================================  ========  ==============================================================  ===========================================

The reader found the gap of 89.3 ps, the step times, the class sums of run
038, the power and IR derivations at 48 mW, the limits files and the
period's variable sound, and SG-2's premise wrong by measurement: release
1.3 keeps +33.5 ps on the source inputs at 952.3 ps.

9. Findings of the review of release 1.5
========================================

Release 1.5 was read from its landed state, with no flow run, before the
release 1.6 work began.

.. table:: Review of release 1.5

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   R5-1   The tool table has no row for ``make proofs``, which   Minor     Fixed. The row names Yosys, SymbiYosys and yosys-abc and        Tool notes, step table (commit
          runs Yosys, SymbiYosys and yosys-abc                             gives the reason: six of the eleven proofs assume rules on      ``afa0d9f``)
                                                                           inputs or state that the equivalence checker's job file does
                                                                           not take. The checker was tried once on a proof that needs a
                                                                           start state alone (seed 3, mutant 8) and gave EQUIVALENT, and
                                                                           NOT-EQUIVALENT on a copy whose clock gate never opens
   R5-2   The draws with seeds 2 to 4 were not repeated on the   Medium    Fixed. All four draws ran again on the release 1.6 testbench    Run 049
          final testbench
   R5-3   Most faulty copies of the mutant answers ran at        Medium    Fixed. Every faulty copy in the fault folder ran at both        Run 049, fault table
          960 MHz only                                                     levels' periods
   =====  =====================================================  ========  ==============================================================  ===========================================

10. Findings of the review of the release 1.6 plan
==================================================

Plan section 17 was checked before its RTL was written, against the lane
pipeline of release 1.5, the Programming Model and the timing of run 041.

.. table:: Review of the release 1.6 plan

   =====  =====================================================  ========  ==============================================================  ===========================================
   ID     Case                                                   Severity  Resolution                                                      Covered by
   =====  =====================================================  ========  ==============================================================  ===========================================
   VD-1   PUBSCALE in lane 0 at t writes the raw factor into     Serious   Fixed. The forward carries the vector's write data, the raw     Case ``vector_forward`` (PUBSCALE in lane 0
          XR[c] and F x R into the bank, so a forward of the               factor under PUBSCALE, selected in the round cycle and          with R = 0.5, UPDATE in lane 1 at t+7);
          FMA result gives an UPDATE in lane 1 at t+7 the                  registered once (commit ``11ae868``)                            every compiled event step at distance 7
          wrong operand (0.25 instead of 0.5)                                                                                              against the model (bench, run 051)
   VD-2   Multiply 1 keeps +41.0 ps at 952.3 ps, and a forward   Serious   Fixed. The tree's last carry-save level and the offset removal  Stage slack by class at both periods on the
          past its operand register adds a select level and                share multiply 2, which keeps +380.9 ps; multiply 1 keeps       trial layout (run 047) and the forward's
          up to 91 ps of wire between lanes 0 and 2                        +81.9 ps and the forward +58.4 ps at 952.3 ps                   own class in ``make timing-classes`` (run
                                                                                                                                           051)
   VD-3   The lane latency and ignored-writes cases time their   Medium    Fixed. Those generators take their offsets from the model's     Faulty copies ``forward_no_write_filter``
          reads by fixed offsets, so a forward without the                 timing, and ``vector_forward`` and ``ignored_forward`` read at  and ``forward_early`` fail the arith run
          vector's write filter passes every run                           d - 1, d and d + 1 of each distance                             (commit ``c7bfb85``)
   VD-4   With the 1.05 GHz grade at release 1.5, two engines    Medium    Fixed. The read-only ring register DISTANCES (address 23)       Ring reads and writes of DISTANCES in the
          of one pin-out run different distances with no                   gives the engine's distances, and the host reads it before a    three reset runs at both levels; the
          status bit set                                                   load (Interface, section 4.3)                                   release 1.5 RTL fails them
   =====  =====================================================  ========  ==============================================================  ===========================================
