.. ===========================================================================
.. plan.rst : specification of the nsv block, floorplan and clocking
.. ===========================================================================

=========================================
Logone-NSV Solver Engine: Block Plan
=========================================

1. Design
=========

``nsv`` is the nodal solver engine of a power-electronics hardware-in-the-loop
processor, built as one flat ASAP7 hard macro. The processor carries eight of
these engines, and each one solves one converter subsystem. Every 1 us
simulation step is 960 cycles of the 960 MHz core clock. In a step the engine
takes 64 gate bits and the node injections, updates the node map when a
switch or diode changes state, refactors the nodal matrix when the map
changed, solves it by forward and backward substitution, tests every diode,
and streams the node voltages and branch currents out.

Switches are ideal opens and shorts. Host software computes a static schedule
on the fill-in superset of every topology, so a merge of nodes only folds and
clears rows, and the pattern of the matrix never changes at run time. The
engine holds no pivot search and no symbolic step. Its programming model is
given in Logone-NSV Solver Engine: Programming Model, and its ports and
registers in Logone-NSV Solver Engine: Interface.

The main figures of the block are listed below.

.. table:: Main figures

   ===============================  ===========================================
   Figure                           Value
   ===============================  ===========================================
   Core clock                       960 MHz (1.0416 ns), SS 0.63 V 100 C
   Ring clock                       100 MHz, asynchronous to the core
   Lanes (``LANES``)                3
   Matrix                           up to 24 nodes and 192 entries (64 a lane)
   Devices                          up to 32 (switch, diode, or both)
   Output branches                  up to 32
   Step budget, no event            240 cycles
   Step budget, event and re-solve  960 cycles
   Lane latency                     11 cycles
   SRAM macros                      7 (3 banks, 2 schedule, 2 tables)
   ===============================  ===========================================

2. Units
========

The block contains the units below, one module per file. The floorplan
scripts find objects by the instance names given here.

.. table:: Units

   =======================  ================================  ==============  ========
   Unit                     Module                            Instance        Clock
   =======================  ================================  ==============  ========
   Event unit               ``nsv_event``                     u_event         clk
   Schedule sequencer       ``nsv_sequencer``                 u_sequencer     clk
   FMA lane                 ``nsv_lane`` with ``nsv_fma``     u_lane0 to 2    clk
   Pivot reciprocal         ``nsv_reciprocal``                u_reciprocal    clk
   Working vector           ``nsv_vector``                    u_vector        clk
   Gate and source inputs   ``nsv_stream_in``                 u_gate_in,      clk
                                                              u_source_in
   Solution output          ``nsv_stream_out``                u_solution_out  clk
   Load port                ``nsv_load``                      u_load          clk
   Register ring node       ``nsv_ring``                      u_ring          ring_clk
   =======================  ================================  ==============  ========

SRAMs, clock gates and synchronizers appear only inside the wrappers
``nsv_bank_ram``, ``nsv_schedule_ram``, ``nsv_table_ram``,
``nsv_clock_gate`` and ``nsv_sync``.

3. Arithmetic and pipeline
==========================

Arithmetic is IEEE binary32 with round to nearest even, one rounding per
fused multiply-add and a correctly rounded reciprocal, with subnormals
flushed to zero on input and after rounding. The reference model
(``model/fp32.py``) defines every result bit.

Each lane is an 11-stage pipeline from the bank read address to the factor
write. The stage split is shown below.

.. table:: Lane stages

   =========  ======  ==================================================
   Stage      Cycles  Work
   =========  ======  ==================================================
   Address    1       Bank read address, index table lookup
   Read       1       Bank data and register operands into the FMA
   Multiply   2       Booth recoding and partial product tree to three
                      rows, with a forwarded vector write taken in the
                      first cycle, then the tree's last level and the
                      offset removal
   Align      1       Addend taken from the lane and aligned
   Add        2       3:2 merge, carry-propagate add, leading-zero
                      anticipation, magnitude
   Normalize  2       Normalization shift, then sticky, rounding,
                      exponent adjust, flush and specials, with the
                      vector write data registered
   Write      2       Vector element, then the factor half of the bank
                      word or the partial sum
   =========  ======  ==================================================

Release 1.6 took one register stage out of the FMA and moved the vector
write one cycle ahead of the bank write, so that the vector distance is 7
(section 17).

The reciprocal is a radix-4 digit recurrence, three digits a cycle, whose
final remainder sign gives the rounding. Its latency R is 7 cycles.

A Booth multiplicand bit feeds 26 selectors, so the multiplicand register
is kept as two copies (rows 0 to 6 and 7 to 12) to hold register fanout at
24. Every such copy is entered in the clone record (``doc/clones.rst``).

4. Memories
===========

All SRAMs are kit macros. Their Liberty views are typical only, so every
timing figure on a macro path is an estimate and carries a 10% derate.

.. table:: Memories

   =================  ===================  =====  ============  ===================================
   Memory             Macro                Count  Size (um)     Contents
   =================  ===================  =====  ============  ===================================
   Lane bank          fakeregfile_64x64    3      8.36 x 28.0   Stamp (63:32) and factor (31:0)
   Schedule, low      fakeram_256x64       1      16.72 x 42.0  Words 0 to 255
   Schedule, high     fakeram_256x64       1      16.72 x 42.0  Words 256 to 511
   Node table         fakeram7_128x64      1      16.72 x 21.6  Devices and islands
   Solution store     fakeram7_128x64      1      16.72 x 21.6  Output beats of the last two steps
   =================  ===================  =====  ============  ===================================

The single-port SRAMs serve the sequencer, the event unit and the output
port. The lanes use only their own two-port banks, so no SRAM port limits
the lane loop.

5. Cycle budgets
================

The step budgets are 240 cycles for a step with no event and 960 for a step
with one refactorization and one diode re-solve. They hold for every
pattern of up to 24 nodes, 192 entries and 8 elimination levels with the
device and output counts of the listed cases, and are missed with 32
devices and 32 outputs, as derived at the end of this section. The
model's list scheduler reports the cycles of every case, and the testbench
measures them on the RTL (Logone-NSV Solver Engine: Testbench, section 1).

The budget rests on four rules of the programming model. Row sums are split
over partial sums and accumulated as terms become ready. A dependent
addition into a partial sum or into its own entry follows its producer by
6 cycles through the accumulation forward path. A level of substitution
ends with a multiply-accumulate that writes the working vector, visible 9
cycles later. Elimination operations of different kinds share a schedule
word.

Three further rules close the event step of the 192-entry separator
patterns, which missed 960 cycles with two eliminations (1,188 cycles for
sep7 in the model, 1,191 on the bench of run 015). A step of that kind runs
the elimination and the solve twice, and each elimination was bound by its
pivot chain, with the lanes mostly idle along the separator levels.

- The forward substitution may run inside the elimination section, in the
  cycles the pivot chain leaves free, and the solve after an elimination
  starts at the configuration register ``EVENT_SOLVE``, the first word of
  the backward part of the solve section. The quiet step still runs the
  whole solve section, whose forward words all issue before its backward
  words.
- UPDPUB, an elimination operation that writes its result into XR as well,
  lets the update of the next pivot's row entry publish it for the pivot
  product, one exchange write earlier than a PUBROW after the update.
- FIN with ``aux[0]`` set takes R in place of the factor, so that the last
  pivot's z is formed as soon as R is written, 11 cycles before its SETR
  becomes visible.

Together they take sep7 from 1,188 to 936 cycles and sep8 from 1,174 to
954 in the model (run 016), with the quiet steps at most 231 cycles and
every program within 511 words. The three are small changes of the
sequencer and the lane decode (section 11). With the injection-read rule
(Logone-NSV Solver Engine: Programming Model, section 6) and the event unit
below, the bench of run 021 measures 232 cycles on the quiet step of sep7
and 947 on the event step of sep8, as the model gives.

The budgets were first shown with three devices and three outputs, but
three control phases grow with the device count D and the output count B
(Logone-NSV Solver Engine: Programming Model, section 8.4). The map update
grows with D and runs twice in an event step with a re-solve, the scan of
the device pass grows with the open diodes, and the output takes
ceil(N/2) + ceil(B/2) beats. The worst step at D = 32 and B = 32 is taken
on sep7 for the quiet step and on sep8 for the event step, each with 29
devices added that keep the pattern and the program. Fifteen switches lie
in parallel with leaf_short on gate bits of their own, and fourteen diodes
lie across node 0 in both directions. leaf_short is held closed, so the
diodes see no drop, stay open and are tested in every pass. Every device is
an output, and N is 24. These are the cases sep7_devices and sep8_devices.

The event unit of the RTL freeze took one device a cycle in the map update,
one scan cycle for each device outside the tree with an output and two for
each open diode. It now joins two devices a cycle, writes the +0 outputs of
all devices outside the tree in one cycle through a slot mask, and reads
both voltages of an open diode in one cycle. The table below gives the
phases of the longest event step of sep8 and sep8_devices (step 0, with a
re-solve) and of the longest quiet step of sep7_devices, in the model. The
testbench measures the same totals.

.. table:: Worst steps at D = 32 and B = 32, in cycles

   ===============  ===========  ==================  ==================  ==================
   Phase            sep8 event,  sep8_devices        sep8_devices        sep7_devices
                    D = B = 3,   event, frozen unit  event, present      quiet, present
                    frozen unit
   ===============  ===========  ==================  ==================  ==================
   Event check      2            2                   2                   2
   Map updates      16           74                  42                  0
   Eliminations     734          734                 732                 0
   Solves           166          166                 166                 205
   Device passes    21           106                 45                  23
   Output           16           30                  30                  30
   Step             955          1,112               1,017               260
   ===============  ===========  ==================  ==================  ==================

The quiet step of sep7_devices took 291 cycles with the frozen unit. Both
budgets are therefore still missed at D = 32 and B = 32, by 20 cycles on
the quiet step and 57 on the event step (run 021). The separator cases
with three devices gained 3 cycles on the quiet step (232) and 8 on the
event step (947), 2 of them from the compiler's injection-read rule.

The remaining excess cannot be won in the event unit alone. With N = 24
and B = 32 the output takes 14 cycles more than with three outputs, so the
quiet step of sep7, 232 cycles with its three devices as outputs, would
take at least 246 with 32 outputs and no device added. Each open diode adds
one cycle to every pass. Four devices a cycle in the map update were also
synthesized, and the chain of four label joins missed the clock by 570 ps,
so the map update stays at two. The device
pass and the output therefore run alongside the sections (section 12),
which brings sep7_devices within both budgets and sep8_devices to 245 and
983 cycles.

6. Clocks, resets and modes
===========================

The block has two clocks and two modes. Clock names are the port names.

.. table:: Clocks

   ========  ========  ===========  ============  ======================
   Clock     Port      Func period  Shift period  Uncertainty setup/hold
   ========  ========  ===========  ============  ======================
   Core      clk       1.0416 ns    10 ns         31 ps / 8 ps
   Ring      ring_clk  10 ns        10 ns         300 ps / 8 ps
   ========  ========  ===========  ============  ======================

The clocks are asynchronous. Their only crossings are the ring's four-phase
request and acknowledge, each through a two-stage synchronizer, the address
and data held while they are high, the core's reset state into the ring
domain, and the two reset inputs. Each domain's reset enters through its
own synchronizer and acts synchronously, since the ASAP7 scan flops have no
asynchronous reset. Every clock gate is open while its domain is in reset.

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Every flop
is a scan flop on one of 32 chains: chain 0 holds the ring domain and
chains 1 to 31 the core domain. No chain mixes clocks, none ends on a
synchronizer's first stage, and none exceeds 1,000 flops. Clock gates are
ICG cells whose test enable is ``scan_en``.

7. Floorplan
============

The outline is fixed at the size that the synthesis of the final RTL gives
at 1.5:1 and 54% starting utilization. The die is 217.836 x 145.260 um
(31,643 um2), and the core of 213.516 x 140.940 um lies eight rows (2.16 um)
inside it, with 522 rows of 3,954 sites. The outline was first fixed at
214.974 x 143.370 um (30,821 um2) on the synthesis of the RTL of run 018.
The event unit's two joins a map update cycle and the second read port on W
then added 2.8% of cell area, which took the starting utilization to 55.5%,
beyond the check's one point, so the outline was derived once more from that
synthesis (run 021). The chip holds this outline from release 1.0 on, and
the goal was set to it (at most 31,650 um2). The overlapped control phases
of release 1.1 fit it at 54.5% (run 026).
The 20 x 20 um northeast corner is a placement
blockage and a routing blockage on M1 to M4 for the chip's process and
thermal monitor. The regions follow the data flow from west to east, with
the pivot loop in the middle.

.. table:: Regions

   ======================  ==================================================
   Region                  Placed there
   ======================  ==================================================
   Center                  Reciprocal, working vector, sequencer
   East column             Lane banks from release 1.3: one column 46 um in
                           from the east edge, in the order in which
                           placement stacks the lanes (section 17), R0 with
                           pins west toward the lanes, 5 um halo (section
                           14); releases 1.0 to 1.2 had them at the inner
                           quadrant corners
   South center            Both schedule RAMs, pins facing each other
   West                    Gate and source inputs, event unit, node table
   East                    Solution store and output
   Southeast               Ring domain, beside the ring pins
   ======================  ==================================================

The macro pins of every ASAP7 fakeram lie on its west edge, so each macro is
turned to face the logic that uses it. The keep-out stands over the outer
corner of the northeast quadrant, which is why lane 2's bank sits at the
inner corner. Pins are placed by interface edge: gate and source inputs on
the west, the solution output on the east, and the load port, ring, clocks,
resets and scan ports on the south.

Placement by unit
-----------------

The text below describes the placement of releases 1.0 to 1.2; section 14
gives that of release 1.3, whose picture replaces the one below. The
placement of run 021 is shown below with each unit in its own colour
and the macros outlined (``make picture-units``). Cells that synthesis left
without a unit name are given the unit of the nearest named cell that they
drive.

.. image:: images/nsv_units.png
   :width: 800
   :alt: placed nsv, cells coloured by unit

The lanes do not sit by their banks. The three multiply-add pipelines share
the north edge with the reciprocal, which lies between lanes 0 and 1. Lane
0 fills the northwest corner above banks 0 and 1, and lane 1 the north
centre with a column west of those banks. Lane 2 takes the northeast corner
above bank 2 and a second strip along the west edge. The working vector
fills the centre between the banks, and the event unit the southwest and
the southeast. The centres of the lanes' flops lie 62, 90 and 49 um
(Manhattan) from their banks' read pins. The pivot loop was measured on
the routed block of run 021 (``make clone-record``) with the sign-off
parasitics at SS, as the distance from the bank's read pins to the
reciprocal's divisor register and from the result register to its farthest
load in each lane.

.. table:: Pivot loop wires, run 021

   ====  ================  ============  ================  ============
   Lane  Bank to divisor   Setup slack   Result to lane    Setup slack
   ====  ================  ============  ================  ============
   0     80 um             +380.8 ps     42 um             +650.9 ps
   1     117 um            +428.1 ps     36 um             +618.2 ps
   2     84 um             +357.0 ps     86 um             +567.8 ps
   ====  ================  ============  ================  ============

The bank figures rest on the typical-only SRAM views and are estimates. With
at least 357 ps to spare on every leg, the loop is set by the reciprocal's
latency and the lane latency, not by its wires, so nothing is moved for it.
The longest wires into a lane are its own bank read address from the entry
register through the index table, 142 um with six buffers in lane 2
(+120.3 ps, the worst broadcast slack of the clone record) and 80 um in
lanes 0 and 1 (+132.7 and +160.9 ps). Regions that held each lane around
its bank were tried on run 023 and not kept. The placer keeps every other
cell out of a region, so the working vector, the reciprocal and the event
unit lost their places, the wire grew by 45% and the block no longer
routed. The load port writes the index tables only while a program is
loaded, so their write wires can be long.

8. Power grid
=============

M1 and M2 carry the rails. M5 and M6 carry straps that also cover every
macro, whose supply pins are on M4. M7 carries vertical straps. M8 and M9
carry only power as a mesh, and the M9 straps are the block's supply pins.
Signals route on M1 to M7. Static IR drop is at most 2.5% per rail, with the
macros at 3.0 mW (256x64), 1.8 mW (128x64) and 1.5 mW (64x64 two-port).

9. Timing budgets
=================

At the slow corner with 5% OCV and 31 ps of setup uncertainty, a
register-to-register path has about 920 ps of cell and wire delay. Port
budgets leave less, so every port is registered at its pin. The budget
inside the block for each interface is derived below, with the external
delay counted from the mean clock arrival.

.. table:: Port budgets

   ==================  ========  ===============  =====================
   Interface           Edge      External delay   Inside the block
   ==================  ========  ===============  =====================
   Gate, source in     West      470 ps           about 480 ps
   Solution out        East      520 ps           about 460 ps
   Load port           South     570 ps           about 390 ps
   Ring                South     4.0 ns           about 5.2 ns
   ==================  ========  ===============  =====================

A bank read leaves about 700 ps after the macro's 240 ps clock to output.
Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (52 ps) before the RTL is
considered timing-ready. SLVT cells are at most 28% of cells.

10. Sizing
==========

``LANES`` was set once from the first synthesis at the slow corner with the
real settings, at the value whose cell count is nearest 50,000. The counts
are listed below.

.. table:: Cell count by lane count

   =====  =======  =========  ===============
   LANES  Cells    Registers  Area (um2)
   =====  =======  =========  ===============
   3      97,827   17,969     16,212
   4      114,714  20,716     18,841
   5      133,862  23,463     21,574
   =====  =======  =========  ===============

Three lanes are nearest 50,000, so ``LANES`` is 3, and the supported pattern
is 192 entries. The count is still about twice the planned 50,000. Each lane
costs about 17,000 cells, of which about 6,000 are its read and write ports
into the working vector. The working vector (160 words of flops) and the
event unit's tables are the other large items. No function was added or
removed to approach the figure.

11. RTL freeze
==============

The RTL was frozen at commit ``98f0de2``. It passed the whole sign-off of
run 015 in every check but the event-step goal. From then on a change of the
RTL needs a reason from a report, a review finding or a failing test, named
in its commit message.

The event-step goal was such a reason. Its fix changes three files of the
RTL and nothing else: the sequencer (register ``EVENT_SOLVE`` and the solve
start after an elimination), the load port (target 4 takes address 7) and
the lane decode (UPDPUB in an ELIM slot, FIN with ``aux[0]``). Its model run
is run 016 and its sign-off runs 017 and 018. The RTL is frozen again at
commit ``48cc249``, under the same rule.

The third review (Logone-NSV Solver Engine: Design Review, section 3) gave
two more such reasons. An ``EVENT_SOLVE`` outside the solve section now runs
the whole solve section (the sequencer, commit ``05334ce``), and the event
unit joins two devices a map update cycle, writes the +0 outputs by a slot
mask and reads both voltages of an open diode through a second read port of
the working vector (the event unit, the vector unit and the top, commit
``9cf88e2``). Their sign-off is run 021 on commit ``16710b4``, and the RTL
is frozen again there, under the same rule.

Release 1.1 changed the RTL for three reasons, each named in its commit. The
review of the control-phase overlap (Logone-NSV Solver Engine: Design
Review, section 4) changed the event unit, the sequencer, the output port
and the top (section 12), and its finding TR-7 the ring node's
enumeration. The equivalence check, which gave no answer on the first
netlist of the change, padded the output port's tables of final flags to
16 pairs. The RTL is frozen again at commit ``9516fb8``, under the same
rule.

12. Control phases alongside the numeric sections
=================================================

At 32 devices and 32 outputs the numeric sections of the worst steps leave
35 cycles of the quiet budget and 62 of the event budget to the control
phases, which take 55 and 119 while each waits for the section before it
(section 5). The lane keeps its 11 stages, so the control phases are
overlapped with the sections.

- The device pass runs alongside the solve section. The test of an open
  diode starts once W at both of its ends is final, and a peel entry
  (k, n, m) once XR[n] is final and, when m is merged, XR[m] as well. The
  entries keep their peel order, because Q[m] accumulates along the tree.
  The compiler issues the residuals that diode currents read ahead of the
  switch-only residuals and the listed branch currents, so the pass ends a
  few cycles after the last value that it reads.
- The output starts once the step's solution is decided. In a quiet step
  and after a first pass the beats wait for the pass's decision, since a
  diode change calls for an elimination. After the re-solve the solution
  stands whatever the second pass finds, and each beat goes out once its
  values are final. The singular mark is final when the last elimination
  ends and stands on every beat. The overrun mark stands on the ``tlast``
  beat alone, which is held until the second pass has decided.
- The step ends, and with it ``gate_tready``, ``load_tready``, the idle
  state seen by the ring and the step counts, once the last pass has
  drained and written the diode states. The next event check therefore
  reads the new states.
- The map update stays at two devices a cycle unless the model shows that
  the two overlaps leave a budget missed. Four devices a cycle would then
  take a two-stage join, since the one-cycle join missed the clock by
  570 ps, and that join is synthesized alone before it is chosen.

The serial part of the event step of sep8_devices is the event check, both
map updates, both eliminations and both solves, 2 + 21 + 366 + 83 + 21 +
366 + 83 = 942 cycles. The step meets 960 only if the first pass decides
within a cycle or two of the first solve's end and the first beat goes out
at least 12 cycles before the second solve ends. In the first step after a
core reset every diode blocks, so the voltages at the diodes' ends must be
final some 23 cycles before the first solve ends. The quiet step is hardest
with a diode that conducts between two non-ground nodes, whose residual
reads a propagated voltage and ends the longest chain. The worst patterns
therefore include a 32-device case with such diodes and the first step
after a core reset.

Each figure is derived in the model before the RTL changes, on these
patterns and on every existing case, and the injection-read rule of the
programming model holds for the new relations. The change must fit the
outline of release 1.0 (217.836 x 145.260 um), which the chip floorplan
holds, at no more than 55.0% starting utilization.

The engine learns that a value is final from the schedule. A MARK word
(class 25) names the W and XR elements, and the BR vector, whose last
write of the section issued at least 11 cycles before it. It waits like a
NOP, so the compiler turns the first NOP word of a gap into a MARK at no
cost in words or cycles, and an injection wait only moves the mark further
from the writes that it covers. The section end counts as a mark of every
element. The flags are set as the word issues, so no mark is held in
flight. An open diode is tested on the voltages of its ends'
representatives, and a diode with both ends at ground is left out of the
scan, which a sweep of the map finds after each map update
(Logone-NSV Solver Engine: Programming Model, sections 6.1, 8.1 and 8.4).

The worst steps in the model are listed below. The cases with 32 devices
and 32 outputs are sep7_devices and sep8_devices (section 5), conducting
(the sep7 pattern with three leaf pairs joined by conducting diodes, 168
entries, 8 levels), and sep8_open (the first step after a core reset, with
14 diodes on node 2 that all block).

.. table:: Worst steps with the phases alongside the sections, in cycles

   ============  =====  ======  =====  ======  ==================================
   Case          Quiet  Margin  Event  Margin  Limited by
   ============  =====  ======  =====  ======  ==================================
   sep7          230    +10     925    +35
   sep8          231    +9      941    +19
   sep7_devices  225    +15     927    +33
   sep8_devices  245    -5      983    -23     Leaf residuals written last
   sep8_open     259    -19     997    -37     15 open diodes wait for W[2]
   conducting    262    -22     1,032  -72     Solve section, 221 and 109
   ============  =====  ======  =====  ======  ==================================

sep7_devices meets both budgets, because with its separators next to the
device leaves last the leaves' residuals and voltages are marked before the
section ends, and the pass ends 10 to 12 cycles before the section does.
On sep8_devices and sep8_open the device leaves need the next-to-last
separator level, so their residuals and the voltage of node 2 are written
in the last 11 cycles of the solve and no mark can name them. The pass
then decides 9 cycles after the section (23 with 15 open diodes on node
2), and the 28 beats of a quiet step follow the decision. In the event step
no voltage beat can leave before the re-solve ends, for the same reason.
The conducting case misses on its solve section alone, since the copies of
three merged leaf pairs lengthen every solve.

One further change was taken from the breakdown and measured: four devices
a map update cycle in a two-stage join (run 024). It meets the clock in the
event unit alone at SS, but takes only 14 cycles from the event step
(sep8_devices 969), none from a quiet step, and would take the starting
utilization to about 57%, so it is not built. Both budgets therefore stay
missed at 32 devices and 32 outputs on the patterns above, and the misses
are listed in the sign-off's pending list with these figures.

The ring enumeration was changed with it. After a ring reset of one engine
alone its node is unaddressed while the other seven keep their addresses.
Every node now adds one to the ``node`` field of an enumerate packet, and
only an unaddressed node takes the field as its address, so the host's next
enumeration gives the reset node its ring position again and changes no
other address (Logone-NSV Solver Engine: Interface, section 5.1).

13. Release 1.2: step length as an ECO
======================================

Three different attempts have missed the step budgets at 32 devices and 32
outputs. The table below gives the worst steps of each.

.. table:: Attempts on the step budgets at 32 devices and 32 outputs, in cycles

   ==================================================  =========  =====================  ==============
   Attempt                                             Release    Worst quiet / event    Record
   ==================================================  =========  =====================  ==============
   Two devices a map update cycle                      1.0        260 / 1,017            Run 021
   Device pass and output alongside the solve          1.1        262 / 1,032            Run 026
                                                                  (conducting),
                                                                  245 / 983
                                                                  (sep8_devices)
   Four devices a map update cycle, two-stage join     Not built  sep8_devices 969       Run 024
                                                                  event, +855 um2
   ==================================================  =========  =====================  ==============

The elimination of the 192-entry patterns takes 366 to 372 cycles, and an
event step runs it twice at three lanes, so no change to the control
phases brings the worst event step under 960 cycles. No further attempt is
made in release 1.2. Both misses stay in the sign-off's pending list with
the figures of release 1.1 and the phase that limits each (section 12).

Because a step can run past its period on these patterns, release 1.2 lets
the host see it. The engine records the length of every step from its gate
beat to its step end, counts the steps longer than a configured limit, and
sets a sticky bit for them (Logone-NSV Solver Engine: Interface, section
4.1). The host then judges a late step on the real pattern and sources,
not on the compiler's count. No port changes.

The chip already holds the release 1.1 layout, so the change is made as an
ECO on its routed database. The release 1.1 RTL and scripts stay as they
are, and make still rebuilds that database. The RTL change and the
testbench change are patches in ``eco/``, which make applies to a copy of
the sources. The copy is synthesized with the project's synthesis script,
the fan-in cones of the new and changed registers are copied into the
routed database, and the gates that they replace are removed. Only the new
cells are placed, and only their nets are routed again. The ECO has its own
sign-off configuration with the same limits, a frozen table against the
routed release 1.1 database, and its own goals on the size of the change.

The patched registers are found by comparing the patched synthesis with
that of release 1.1, register by register, on the same random values at
their leaves: 95 registers are new and 183 change their next state (in the
load port, the ring node and the sequencer), and their cones hold 1,234
gates. The gates of the replaced cones that drive nothing afterwards, 593
of them, are removed. The goals of the ECO's configuration were set from
that edit list before the first routed run. The patch copies 1,329 cells,
and timing repair on placement estimates added some 150 buffers to them, so
``cells_added`` may reach 1,700. Every start cell stays where it is, so
``cells_moved`` is 0. The nets whose pins change are the 1,329 new nets,
the 690 start nets that the copied cones read, the nets of the 183
replaced register inputs and of the removed gates, and the clock, scan and
repair nets, about 2,900 in all, so ``nets_rerouted`` may reach 3,600.

The new registers are clocked from six clock leaf buffers of their own,
each a copy of the nearest register's leaf buffer on that buffer's input
net, because the leaves of ``clk`` near the sequencer already drive about
24 flops each. They are scan flops, appended as segments to chains 0 and
1, which grow to 150 and 680 flops (at most 1,000 a chain).

14. Release 1.3: floorplan, power and hold
==========================================

Release 1.3 is a new layout of the release 1.2 function in the same
outline with the same pins, so that the chip takes it as a drop-in. The
RTL of release 1.2 is folded into the RTL of record, and the bench and case
files that tested release 1.2 are locked unchanged for the job. No cycle
count changes. The causes below come from the breakdown of release 1.2's
routed block and its workload activity (run 030).

Causes
------

- **Floorplan.** The working vector (5,154 flops, 30% of the wire) fills
  the west half around banks 0 and 1, and the three lanes gather east of
  it. Their register centres lie 118.1, 102.8 and 49.5 um from their banks'
  read pins and 110, 85 and 110 um from the vector's register centre. Each
  lane spends about a third of its cells on its ports into the vector, so
  the placer puts the lanes where the vector's read multiplexers end and
  not by their banks. The bank write data nets are the two longest of the
  block (275 and 272 um), and the vector's read ports take 115,400 um.
  Regions that held each lane at its bank (run 023) emptied the vector's
  place and did not route.
- **Power.** The SRAM macros take 36.6 of 65.4 mW: the fixed estimates of
  the specification (14.1 mW), leakage (0.9 mW) and 21.6 mW of clock-edge
  energy, which the kit's SRAM views charge on every clock edge whatever
  the enable. The ten macro clock pins run on the free clock or behind the
  lane and event gates (70 to 80% of cycles), while the enables are high
  in 0 to 42% of them: schedule_high is never read on the workload, the
  solution store works 4.5% of the cycles, the banks read 6 to 14% and
  write 1.4 to 3.9%. Stopping each macro clock outside its own enable
  gives up to 19.5 mW. The 6,426 free-running flops draw 7.4 mW, of which a
  word-level gate of the working vector could take about 0.9 mW, since its
  words are written in under 1% of the cycles. Idle time between steps is
  about 1.5% of the workload, so no gate on whole-block idleness helps.
- **Hold.** Release 1.2 has 1,428 hold buffers: 667 on port paths, 456 on
  SRAM inputs (131 of them on bank write data), 266 on scan hops and 39 on
  other paths. Its worst endpoint is a scan hop between near flops of the
  event unit's adder (+8.2 ps), and 14 endpoints lie under +10 ps, none of
  them with a buffer. Skew cannot separate flops that share a leaf buffer,
  and the post-route repair works to a margin of 0.

Targets
-------

The targets are the project's goals in the sign-off configuration, set
before the first layout run of the release, and the project's own checks
for the figures that the sign-off does not measure.

.. table:: Targets of release 1.3

   ===========================  ====================  =====================  ==============================================
   Figure                       Run 028 (1.2)         Release 1.3            Derivation
   ===========================  ====================  =====================  ==============================================
   Workload power at TT         65.4 mW               at most 59.0 mW        Bank write clocks (5.9 mW) and schedule_high
   (estimate)                                                                (2.6 mW) alone give 8.4 mW; the rest covers the
                                                                             gates' own power and a larger clock tree
   Routed wire length           931,796 um            at most 850,000 um     Release 1.0 had 818,874 um; lanes by their
                                                                             banks and the vector shorten the bank data and
                                                                             vector port classes
   Hold at FF, both modes       +8.2 ps               at least +10 ps        The 14 endpoints under +10 ps are scan hops and
                                                                             port paths without a buffer
   Hold buffers after the       1,428 (1.1: 1,380)    fewer than 1,380       Hop length and the port and SRAM classes, not
   last repair                                                               more buffers
   Setup at SS, both modes      +31.9 ps              at least +30 ps        The gates' enable paths may take 2 ps at most
   Cells after synthesis        99,220                at most 99,500         About 20 gates and their enables; the outline's
                                                                             ceiling is 100,000
   Lane register centre to      118.1, 102.8,         at most 40 um each     Measured by ``make lane-distance`` on the
   bank read pins               49.5 um               (routed DEF)           routed DEF
   Static IR drop by rail       VDD 1.77%, VSS 2.25%  no higher on either    The chip's share of the 2.5% stays as the
                                                      rail                   integration notes give it
   Die, pins, order, layers     217.836 x 145.260 um  unchanged              ``make check-pins`` against the pin table of
                                                                             release 1.2
   ===========================  ====================  =====================  ==============================================

A target that three different, well-founded attempts miss stays in the
sign-off's pending list with its best figure and cause.

Floorplan
---------

The banks move to the lanes, not the lanes to the banks. With the banks
left free, a trial placement of the folded RTL puts the event unit west by
the node table, the working vector in the middle, the three lanes east of
the vector and the reciprocal by the solution store (run 033). The data
thus flows from the west inputs through the event unit and the vector to
the lanes and out through the solution store. Each bank stands on the side
of its lane away from the vector, with its pins facing west toward the
lane (R0):

- The three banks stand in one column 46 um in from the core's east edge,
  which leaves a strip behind them for the reciprocal, the solution
  store's read logic and the lanes' multiply-adds. At 57 um in, the lanes
  slipped east of the banks.
- The column spans the lower 60% of the core height, since each lane's 640
  index-table flops gather by the load port in the southwest and pull the
  lane's centre south. The column stays clear of the keep-out and of the
  solution store's halo.
- The banks of lanes 0, 1 and 2 start from north to south. Global
  placement then moves them into the order in which it stacks the lanes
  (section 17).

The schedule RAMs keep the south centre, where the sequencer's read path
and the clock and reset pins meet, and the node table and the solution
store keep their edges beside the event unit's inputs and the output pins.
Every signal pin stands where release 1.2 has it, from the pin table. The
floorplan check's bank rule follows this plan: banks in the east half, pins
toward the lane's register centre, read pins farther from the vector than
the lane's, and the order of the lanes' registers from north to south.
Its planted faults turn a bank's pins away from its lane and swap two
banks.

A new layout of the folded RTL on the release 1.2 floorplan already gives
818,084 um of routed wire (run 031), since the placer then puts the vector
east of the centre; the wire target rests on that layout and not on the
bank data classes, which hold only 30,600 um.

Power
-----

Each macro clock gets a clock gate of its own, enabled by that macro's
enable for the same edge, so that the macro sees the same accesses and its
clock stops otherwise: both schedule RAMs, the solution store, the node
table, and each bank's read and write clocks apart. The gates stand in the
clock-gate wrapper with the scan enable as test enable, so shift mode
clocks every macro as before. Each gate is moved beside its macro's clock pin
after the tree is built, hangs on the net above the nearest leaf and is
sized to ICGx4, which keeps the macros' clock arrival with the flops'. Word-level gates on the working vector and other free-running
groups follow only where the breakdown shows a saving above the gates' own
power. The shorter wires of the floorplan lower the switching power. The
lower power also lowers the IR drop, whose worst point release 1.2 has at
lane 0's bank; the bank moves into dense lane logic, so the drop is read
by rail against release 1.2's.

Hold
----

Hold is fixed at its causes. A minimum scan hop was tried and dropped: it
moves hops between flops on one leaf into the costlier class across leaves
and adds scan wire (run 032). The ECO stage instead repairs every missed
end in both modes to a margin of 12 ps on the extracted routed block,
buffering only the ends below the margin. The macro gates sit at the
leaves' level (ICGx4 beside the macro's clock pin), so the SRAM inputs'
class does not grow. The hold record counts buffers by path class after the
last repair, release 1.2 against release 1.3.

A macro's clock gate follows that macro's enable alone, also in reset;
the macro models take a low or unknown enable as no access, so the rule of
section 6 that every clock gate is open in reset holds for the register
gates only.

15. Release 1.4: the speed grade
================================

Release 1.4 is one new layout of the release 1.3 function, in the same
outline with the same pins, that signs off at two core clocks: 960 MHz as
the level ``nsv`` and 1.05 GHz as the level ``nsv1050``. At 1.05 GHz a
1 us step holds 1,050 cycles and its quarter 262.5, so the worst quiet and
event steps of the testbench (262 and 1,032 cycles, with 5 more to the next
gate beat) take 249.5 and 987.6 ns, and the host sets STEP_LIMIT to 1,050.
The step budgets of the specification are in cycles at 960 MHz, so they
stay open in both sign-offs. No cycle count changes, the lane latency stays
11 cycles, and the testbench of release 1.3 is locked unchanged.

The limits of the faster grade equal those of ``nsv`` but for the
functional period of ``clk``, 0.9523 ns. One constraint set serves both
grades: the period is the variable ``CLK_PERIOD_PS``, which each sign-off
configuration sets as a mode variable and the layout takes from its
settings, and every bound of one core period on the resets and crossings
follows it. The layout is closed at 952.3 ps, and both configurations judge
the same routed database. The ring clock and scan shift stay at 100 MHz,
and the port budgets stay absolute, so the block gives up internal time at
its ports.

Causes
------

Release 1.3's routed block timed at 952.3 ps misses setup at SS on 102
endpoints, with a worst slack of -55.9 ps and a sum of -2,300 ps (run 038).
Every setup figure falls by the 89.3 ps of the period, and hold does not
change. The failing endpoints fall into these classes:

.. table:: Release 1.3 at 952.3 ps, failing setup classes at SS (run 038)

   ==================================  =========  ========  =========  ===========================================
   Class                               Endpoints  WNS (ps)  TNS (ps)   Worst path
   ==================================  =========  ========  =========  ===========================================
   Reciprocal digit loop               24         -55.9     -649.2     37 cells, 31 of them SLVT, 6.7 ps of wire
   Event unit node-map lookup          22         -51.1     -828.7     32 cells through one RVT hold buffer
   FMA multiply 1, lanes 0 to 2        25         -33.4     -373.3     12 to 13 cells, RVT full adders
   FMA add 1, lanes 0 to 2             6          -36.6     -139.9     22 to 34 cells
   Event unit adder stage 2            8          -28.1     -138.0     32 cells, 27 of them SLVT
   Reciprocal rounding                 7          -25.5     -68.0      28 cells
   Event unit, other                   10         -21.4     -103.1     27 cells
   ==================================  =========  ========  =========  ===========================================

Every worst path is cell delay, with less than 7 ps of wire. The working
vector's ports (+12.7 ps), the FMA alignment (+14.6 ps), the stream ports
(+40.6 to +43.6 ps), the schedule-field broadcasts (+64.0 ps), the index
tables (+85.3 ps), the SRAM clock-gate enables (+102.5 ps), the table SRAM
read (+146.6 ps), the bank write (+150.0 ps) and read enable (+172.7 ps)
and the pivot broadcast (+240.0 ps) pass, the SRAM paths as estimates.
The port table at 952.3 ps keeps 30.8 ps on the gate inputs, 33.5 ps on the
source inputs and 45.1 ps on ``solution_tready``. SLVT cells are 5.8% of
the placed cells: 1,598 in the event unit, 1,497 in the scan-enable and
scan-input trees and 705 in the reciprocal.
The reciprocal synthesized alone at SS meets 952.3 ps by 3 ps with 2,134
cells, 38% of them SLVT, so the placed loop loses some 59 ps to the full
design's synthesis and layout.

Targets
-------

The targets are goals in both sign-off configurations, set before the
first layout run of the release, and the project's own checks and records
for the figures that the sign-off does not measure.

.. table:: Targets of release 1.4

   =========================  ====================  ====================  ===================  ==========================================
   Figure                     Release 1.3 (036)     ``nsv1050``           ``nsv``              Derivation
   =========================  ====================  ====================  ===================  ==========================================
   Setup at SS, both modes    +33.4 ps              at least +5 ps        at least +30 ps      The 960 MHz goal of release 1.3; at the
                                                                                               faster grade a margin for the sign-off's
                                                                                               extraction against the layout's
   Hold at FF, both modes     +11.0 ps              at least +10 ps       at least +10 ps      As release 1.3
   Hold buffers               1,264                 fewer than 1,380      (same layout)        As release 1.3
   Workload power at TT       45.3 mW               at most 53.0 mW       at most 48.0 mW      The dynamic 30.2 mW scaled by 1.094 gives
   (estimate)                                                                                  about 48 mW, with room for SLVT leakage
   Leakage at SS              1.68 mW               at most 3.4 mW        (same layout)        Twice release 1.3's
   Static IR drop, each rail  0.88% / 0.84%         0.78% / 0.73%         0.88% / 0.84%        2.5% less the chip's share at the grade's
                                                                                               power (SG-1); the goal holds the worse
                                                                                               rail to the lower bound
   SLVT share, fanout         5.8%, 24              at most 28%, 24       (same layout)        The specification's limits
   Routed wire length         790,834 um            at most 850,000 um    (same layout)        As release 1.3
   Cells after synthesis      99,081                at most 99,500        (same netlist)       As release 1.3
   Lane to bank read pins     39.9, 24.0, 17.8 um   at most 40 um each    (same layout)        As release 1.3
   Die, pins, order, layers   217.836 x 145.260 um  unchanged             (same layout)        ``make check-pins``
   =========================  ====================  ====================  ===================  ==========================================

The chip's share of the drop follows the engines' current. Release 1.3's
notes give the chip 1.62% (VDD) and 1.66% (VSS) at 362 mW for eight
engines. At about 48 mW an engine, eight draw 384 mW, the chip's share
grows to about 1.72% and 1.77%, and the block keeps about 0.78% and 0.73%.
The release record derives both bounds again from the measured power.

Means
-----

The means follow the classes of run 038, cheapest first:

- **Synthesis at the grade.** The layout and its synthesis take the 952.3 ps
  period. At the stock effort the routed block missed by 12.9 ps, all of it
  on the reciprocal's loop (run 040, step 1). High effort and buffer trees
  for nets to eight or more data pins give synthesis the fan-out of the
  reciprocal's digits to time, and took the loop to +21.4 ps on the
  layout's timer (run 040, step 14).
  With the tighter clock, layout repair sizes the event unit and the lanes'
  multiply and add stages, whose paths are cell delay alone, so no register
  moves and no stage changes.
- **Reciprocal loop.** The loop launches and captures at the same
  registers, so neither skew nor retiming shortens it, and it keeps three
  digits a cycle. Two rewrites of the loop that were proved equal to
  release 1.3's (every remainder formed for each digit value, and each
  compare fused into one three-input sum) synthesized slower, and were
  dropped (run 040). Plain digit flops, whose setup is about 16 ps shorter
  than that of the scan twin, were tried and taken out again, because every
  flop must be a scan flop on a chain (section 6).
- **SLVT by timing.** After routing, the ECO stage swaps the cells of every
  setup path below 30 ps at SS to their SLVT twins, which have the same
  footprint, while SLVT stays under 26% of the cells. The ECO report gives
  the leakage at SS before and after, and ``make leakage-record`` the
  figure of the routed block.
- **Ports (SG-2).** Release 1.3's layout already keeps +33.5 ps on the
  source inputs at 952.3 ps (run 038), and the layout closed at 952.3 ps
  kept the stream and load ports above 40 ps in the port table at the
  grade (run 040, step 2), since repair at
  the grade's period sizes the port paths and their buffer trees, each
  driver at most 24 loads. No copy of the valid and ready enables was
  needed, so none was built.
- **Placement.** The netlist of the grade gathers each lane 30 to 40 um
  further north than release 1.3's (run 040, step 2), so the bank column
  rises to the lower
  92% of the core and stands 52 um in from the east edge. The index tables
  keep +85 ps at the grade and stay by the load port.
- **SRAM paths.** In release 1.3's layout at the grade the SRAM paths keep
  146 ps and more and the SRAM clock-gate enables 102.5 ps (PR-2, run 038,
  estimates), which the late clock arrival of the macros (PR-1) does not
  threaten. The release record reads both classes on the new layout.
- **IR drop (SG-1).** Each SRAM gets M5 straps of its own at a 2.16 um pitch
  to its M4 supply pins and the core's M6, and the macro grid keeps no
  halo, so the core's straps run between the banks. Two straps at both ends
  of the channel between the schedule RAMs feed its rows. The M9 pins stay
  as they are (run 039).
- **Hold.** Faster cells shorten hold paths, and the sign-off read hold at
  FF 2.4 ps below the layout's timer (run 040, step 2), so the routed block
  is repaired to 13.5 ps. The hold record counts the buffers by class
  against release 1.3.

A target that three different, well-founded attempts miss is listed in the
sign-off's pending list with its best figure and cause.

16. Release 1.5: verification of release 1.4
============================================

Release 1.5 is the design and layout of release 1.4, with the RTL, the
netlist, the DEF and the GDS unchanged, and with its verification
completed. The testbench, the case files and the reference model are the
project's to extend again, and the lock holds the limits of the two levels
alone. Every run, check and case file of release 1.4 stays and keeps what
it checks, and the checks that release 1.5 adds stand inside the twelve
runs (Logone-NSV Solver Engine: Testbench, section 9).

The work follows from what release 1.4 left unreached:

- **Both grades.** The 1.05 GHz level runs every bench and gate-level run at
  its own period, from a copy of the design description that differs in
  the period of ``clk`` alone, so the ring and reset runs see the clock
  ratio of each grade.
- **Macro clocks.** The macro models check each SRAM clock pin against its
  enables, and the clock gate model checks that the test enable stays low
  in functional runs. Mutant 4 of the sign-off's draw, which changed only
  when a clock ran, is then caught.
- **Timing of the sticky bits.** The step markers give the cycle in which
  the overrun bit is set, and timed ring reads and CLEARs fall on each side
  of that cycle and of the late bit's set, with faulty copies of the RTL
  that set either bit a cycle early or late.
- **Collisions.** Every place where two requests meet on one register,
  address or resource has a row in the interface specification (section
  2.3) that gives the outcome or says that the order is free, and a run
  that covers it.
- **Coverage.** Each line and branch that release 1.4 left unreached is
  reached by a run or listed with the reason that no input within the
  specified configuration reaches it.
- **Resets.** Each reset runs at its minimum length from power-up and in
  every clk cycle of the core side of a ring handshake, alone and together,
  at both clock ratios.
- **Mutants.** Every survivor of the sign-off's draw and of the draws with
  seeds 2, 3 and 4 gets a test of specified behaviour that catches it, or
  an equivalence proof of the mutated and the true RTL under the
  configuration's constraints.

A new test that fails on the RTL has found a design fault. It stays in as
a listed miss, and the fix is a functional ECO on the routed release 1.4
database, planned and reviewed before its patch is written (section 13).

17. Release 1.6: vector distance 7
==================================

Release 1.6 changes one rule of the lane timing so that the block meets
both step budgets at 32 devices and 32 outputs. A write to the working
vector is seen by an operation issued 7 cycles after its producer, instead
of 9. The rest of the function, the lane latency of 11 cycles, the outline,
the pins, their order and the layers stay those of release 1.5.

The quiet step of conducting spends 221 of its 262 cycles in the solve
section, whose 16 substitution levels each end on a vector write that the
next level reads, so the vector distance sets it. The reference model gives
238 and 952 cycles at a vector distance of 7, and no candidate at 8 meets
the quiet budget (run 046). Shorter accumulate distances and reciprocal
latencies add a few cycles of margin, but FMA add 1 and the reciprocal loop
have no room for them, so both stay (6 and 7).

Pipeline
--------

In release 1.5 the multiplicands are registered at the end of t+1, the
rounded result at the end of t+9, and the vector is written in t+10 with a
write-through to a read of the same cycle. Two changes give the two cycles:

- **One FMA stage fewer.** The partial product tree stops one level short
  in multiply 1 and registers three rows. Multiply 2 takes the last level,
  the half adder on column 5 and the offset removal, which release 1.5 gave
  a stage of their own. The addend is taken from the lane's registers in
  the align stage, in the cycle in which release 1.5 registered it, so the
  accumulate distance stays 6. The rounded result is registered at the end
  of t+8, and one more register before the bank and partial-sum writes
  keeps their timing and the lane latency of 11.
- **Vector forward.** The write data is selected in the round cycle (the
  rounded result, or under PUBSCALE the raw factor that the vector must
  hold) and registered once, so that every path between lanes starts at a
  register. The lane writes the vector from it in t+9, where the vector's
  write-through serves a read issued at t+8. In stage 2 each lane compares
  the addresses of its vector and exchange reads with every lane's write
  of the next cycle, through the vector's write filter and with the lowest
  lane first, and registers a one-hot select. Multiply 1 then takes the
  writer's data in place of its operand register, which serves a read
  issued at t+7.

The event unit and the output port read the vector storage alone, so they
see a lane write at 12 cycles instead of 13. The MARK rule keeps its
release 1.5 margin. The read-only ring register DISTANCES gives the
distances, so that the host loads only a program compiled for the engine
(Solver Engine: Interface, section 4.3).

Stage slack
-----------

Multiply 1 is the lane's slowest stage in release 1.5 (+41.0 ps at
952.3 ps in run 041), and the forward adds a select level and up to about 91 ps
of wire between lanes 0 and 2. Moving the tree's last level out of it pays
for both. The table gives the worst setup slack at SS by stage on the trial
layout of run 047 at both periods.

.. table:: Stage slack before and after

   ===============================  ==========  ==========  ==========
   Stage                            1.5 at      1.6 at      1.6 at
                                    952.3 ps    952.3 ps    1041.6 ps
   ===============================  ==========  ==========  ==========
   Forward into multiply 1          none        +58.4 ps    +147.7 ps
   Multiply 1                       +41.0 ps    +81.9 ps    +171.2 ps
   Multiply 2                       not listed  +380.9 ps   +470.2 ps
   Align                            +51.1 ps    +55.5 ps    +144.8 ps
   Add 1                            +36.1 ps    +36.5 ps    +125.8 ps
   ===============================  ==========  ==========  ==========

Every stage keeps more than the goal of +30 ps at 952.3 ps, so the 1.05 GHz
level is judged on the same layout. The forward is its own class in the
setup class record (``make timing-classes``).

Compatibility
-------------

A program compiled for one distance gives wrong results on the other
engine, with no status bit set. A release 1.5 program that issues no vector
read 7 or 8 cycles after a write to the same element runs unchanged. The
model lists such reads for every release 1.5 case (run 048), and the 19
cases without one are played on the release 1.6 RTL by the compatibility
run (Logone-NSV Solver Engine: Testbench, section 4.1).

Hold buffers
------------

In run 041, 449 of the 547 hold buffers on scan hops lay on hops between
leaves of one clock gate, because the chains are stitched by location
before the clock tree exists. Release 1.6 orders the chains again after the
tree and before any repair, keeping each leaf's flops in one run, with the
chain count, clocks, ports and length limit unchanged (run 050). The repair
margins stay those of release 1.5.

Layout
------

The lanes pull alike on the working vector and on each other, so the order
in which global placement stacks them beside the bank column follows small
changes of the netlist (1, 0, 2 and 0, 1, 2 on two commits of release 1.6
that differ by a few constant flops). Global placement therefore moves the
banks into the order that a first placement gives the lanes, by the mean
height of each lane's registers, and places the cells again. The ECO stage
reads the constraints again once the block is extracted, because the port
budgets follow the mean clock arrival that they measure as they are read,
and input port hold read 5.5 ps better on the database's estimate than at
sign-off.

The whole run 051 keeps every goal of release 1.5 but the routed wire
length, 872,812 um against 850,000 um. The vector and event units' nets
grew as much as the lanes', although only the lanes changed, and a denser
placement target made the wire longer.
