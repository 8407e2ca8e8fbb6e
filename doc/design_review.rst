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
