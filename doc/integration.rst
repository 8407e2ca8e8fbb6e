.. ===========================================================================
.. integration.rst : placing and connecting nsv in the processor
.. ===========================================================================

=============================================
Logone-NSV Solver Engine: Integration Notes
=============================================

1. Design
=========

``nsv`` is the nodal solver engine of the hardware-in-the-loop processor. It
is delivered as one flat ASAP7 hard macro, and the processor places eight of
them, each solving one converter subsystem. Every engine has its own core
clock ``clk`` at 960 MHz, a register ring node on ``ring_clk`` at 100 MHz,
four AXI4-Stream ports of 64 bits on ``clk``, 32 scan chains and the two
supplies ``VDD`` and ``VSS``. It contains no clock generation, no pads and no
power switch.

The main figures of one engine are listed below. Every figure of this
document names the run that produced it. Run 026 is the whole sign-off of
release 1.1 on commit ``069866c``, and "hand-off of run 026" is ``make
handoff check-handoff`` on that same routed database (section 8). Run 028
is the whole sign-off of release 1.1 and of release 1.2, the ECO of
section 4.4, on commit ``8a63b6a``. It repeats every figure of run 026 for
release 1.1, and its hand-off views of release 1.2 come from the ECO's
database. Sections that give no release hold for both.

.. table:: Main figures

   ===============================  ===============================  ===============================  ===============================
   Figure                           Release 1.1, run 026             Release 1.2, run 028             Release 1.3, run 036
   ===============================  ===============================  ===============================  ===============================
   Die (width x height)             217.836 x 145.26 um, 31,643 um2  Same                             Same
   Core                             213.516 x 140.94 um              Same                             Same
   Cells after synthesis            98,834                           99,220                           99,081
   Flops                            18,497                           18,592                           18,592
   SRAM macros                      7                                7                                7
   Core clock, setup slack          +34.5 ps at 960 MHz (func, SS)   +31.9 ps at 960 MHz (func, SS)   +33.4 ps at 960 MHz (func, SS)
   Hold slack, every mode           +4.9 ps (FF)                     +8.2 ps (FF)                     +11.0 ps (FF)
   Power, workload at TT            65.5 mW (estimate)               65.4 mW (estimate)               45.3 mW (estimate)
   Static IR drop, worst rail       2.27% (VSS, TT)                  2.25% (TT)                       0.88% (VDD, TT)
   Longest scan chain               593 flops                        680 flops                        595 flops
   ===============================  ===============================  ===============================  ===============================

Run 036 is the whole sign-off of release 1.3 on commit ``51990d8``, and
its hand-off views come from that routed database. Section 4.5 gives what
changed for the chip against release 1.2.

Release 1.4 is one layout of the release 1.3 function that signs off at
two core clocks. Run 041 is its whole sign-off at both grades on commit
``849464d``, and its hand-off views come from that routed database.
Section 4.6 gives what changed for the chip against release 1.3.

.. table:: Main figures of release 1.4 (run 041)

   ===============================  ===============================  ===============================
   Figure                           960 MHz (``nsv``)                1.05 GHz (``nsv1050``)
   ===============================  ===============================  ===============================
   Cells after synthesis            96,516                           Same netlist
   Core clock, setup slack          +116.9 ps at 960 MHz (func, SS)  +27.6 ps at 1.05 GHz (func, SS)
   Hold slack, every mode           +12.7 ps (FF)                    +12.7 ps (FF)                  
   Power, workload at TT            45.5 mW (estimate)               48.3 mW (estimate)             
   Leakage at SS                    1.88 mW (estimate)               Same layout
   Static IR drop, VDD / VSS        0.555% / 0.590% (TT)             0.571% / 0.598% (TT)           
   Longest scan chain               595 flops                        Same layout
   ===============================  ===============================  ===============================

Every figure on a path through an SRAM rests on the typical-only SRAM
views of the kit and is an estimate.

2. Physical view
================

2.1 Outline and layers
----------------------

The outline was derived again from the synthesis of the final RTL at a
starting utilization of 54%, which made the die 2.9 um wider and 1.9 um
taller than the outline of run 018. It is placed unrotated (R0), with the
origin at its southwest corner. The core is inset by 2.16 um on every side.
Signals are routed on M1 to M7 inside the block. M8 and M9 carry only the
power mesh, and the M9 straps are the block's supply pins. The abstract
obstructs M1 to M9 over the whole die except the keep-out (section 2.4), so
the chip routes no wire across the block.

2.2 Signal pins
---------------

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the south edge, as a shape 0.024 um wide and 0.084 um deep.
Within a group the pins stand 0.096 um apart, which is two routing tracks. The north edge has
no pins, and the east edge has none within 25 um of the northeast corner.
The groups are listed below, with their span along the edge measured from
the southwest corner (y on the west and east edges, x on the south edge).

.. table:: Pin groups (LEF of the hand-off of run 026)

   =========================================  =====  =====  ============  ====
   Group                                      Edge   Layer  Span (um)     Pins
   =========================================  =====  =====  ============  ====
   gate_tdata                                 West   M4     34.8 to 40.9  64
   gate_tready, gate_tvalid                   West   M4     43.2 to 43.4  2
   source_tdata                               West   M4     89.2 to 95.3  64
   source_tvalid, tready, tlast               West   M4     95.4 to 95.6  3
   solution_tuser                             East   M4     44.8 to 45.3  2
   solution_tlast, tvalid, tready             East   M4     45.4 to 45.9  3
   solution_tdata                             East   M4     89.2 to 95.3  64
   load_tuser[1]                              South  M5     0.7           1
   load_tvalid                                South  M5     66.7          1
   load_tlast, tready, tuser[0], tdata        South  M5     68.8 to 75.1  67
   clk, scan_in                               South  M5     101.9 to      32
                                                            104.9
   scan_out, scan_en                          South  M5     110.7 to      33
                                                            114.6
   scan_in[9], rst_n, ring_rst_n, ring_clk    South  M5     115.5 to      4
                                                            115.8
   ring_in_data, ring_out_data, valids        South  M5     142.8 to      66
                                                            149.1
   =========================================  =====  =====  ============  ====

The pin ``scan_en`` lies within the span of ``scan_out``, at x = 111.5 um.
``scan_in[9]`` stands apart from the other scan inputs, next to ``rst_n``
at x = 115.5 um.

The reserved input ``load_tuser[1]`` is unread and stands apart at the
southwest corner. The exact positions are those of the hand-off LEF, which
is the reference for the chip's floorplan.

2.3 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are each ten vertical M9 straps, 1.6 um wide, from
y = 2.151 to 143.109 um. The straps of each net repeat every 21.6 um, with
the left edges of ``VSS`` at x = 5.36 + 21.6 k um and those of ``VDD`` at
x = 8.56 + 21.6 k um (k = 0 to 9). The chip connects its grid to these
straps along their length and at that pitch. Below M9 the block carries a
horizontal M8 mesh at the same pitch, vertical M7 straps every 10.8 um, M6
and M5 straps every 5.4 um over the whole core and every macro, and the
cell rails on M1 and M2.

2.4 Northeast keep-out
----------------------

The 20 x 20 um corner at x = 197.836 to 217.836 um and y = 125.26 to
145.26 um is kept out for the chip's process and thermal monitor. The
block places no cell and no row there and has no signal or supply wire on
M1 to M4 in it. Its M5 to M9 supply straps and some M5 to M7 signal wires
cross the corner, as listed below. The table was taken on the routed
database of run 018 and not again. On the placed DEF of run 026 the
floorplan check finds no cell, row or supply wire in the corner and the
placement and M1 to M4 blockages over it, and the abstract of run 026
opens the implants and M1 to M4 there.

.. table:: Shapes of the block in the keep-out (routed database of run 018)

   ==============  ==========================================
   Layers          Contents
   ==============  ==========================================
   Implants        None
   M1 to M4        None
   M5 to M7        Supply straps and signal wires
   M8, M9          Supply straps
   ==============  ==========================================

The hand-off abstract obstructs the implant layers and M1 to M4 everywhere
but in this corner, so the monitor can be placed there with its wiring on
M1 to M4. Note that the block surrounds the corner on its south and west
sides, so the monitor's wires leave it across the north or east die edge.

3. Clocks and resets
====================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their only crossings are
inside the ring node, through two-stage synchronizers. The periods and
uncertainties that the block was closed with are listed below.

.. table:: Clocks

   ========  =========  ==========  ===========  =================
   Clock     Func mode  Shift mode  Uncertainty  Insertion, mean
                                    setup/hold   SS / TT / FF
   ========  =========  ==========  ===========  =================
   clk       1041.6 ps  10 ns       31 / 8 ps    229 / 169 / 136 ps
   ring_clk  10 ns      10 ns       300 / 8 ps   85 / 61 / 48 ps
   ========  =========  ==========  ===========  =================

At the 1.05 GHz grade of release 1.4 the functional period of ``clk`` is
952.3 ps, with the same uncertainties, and every other period stays. In
release 1.4 the mean insertion of ``clk`` at SS is 230 ps, its skew 25.9 ps
and the port registers lie within 11.4 ps of the mean (run 041).

The insertion is the mean arrival of the clock at the block's registers,
from its pin, measured by sign-off 026. At SS the clock skew of the block
is 38.8 ps, and the port registers on ``clk`` lie within 10.6 ps of the
mean arrival (run 026). Each engine's ``clk`` pin must be driven by the
chip's tree so that the engine's registers and the chip registers that
exchange data with it are clocked together. The port budgets of section 3.2 assume
exactly that.

3.2 Port timing
---------------

The specification gives each interface an external delay, which is the
chip's share of the cycle. It counts from the mean clock arrival at the
block's registers. The chip must deliver an input at the block's pin no
later than the external delay after that arrival, and the block delivers
an output the external delay before the next arrival. The minimum external
delay is 0 on every interface, and hold at the chip is closed with the FF
view. The budgets are listed below, with the block's own share as the plan
derives it.

.. table:: Port budgets

   ================  ======  ========  ==============  ====================
   Interface         Edge    Clock     External delay  Inside the block
   ================  ======  ========  ==============  ====================
   Gate, source in   West    clk       470 ps          about 480 ps
   Solution out      East    clk       520 ps          about 460 ps
   Load port         South   clk       570 ps          about 390 ps
   Ring              South   ring_clk  4.0 ns          about 5.2 ns
   Scan chains 1-31  South   clk       520 ps          -
   Scan chain 0      South   ring_clk  4.0 ns          -
   ================  ======  ========  ==============  ====================

The Liberty views give the same interface from the block's pins. The table
below sets the slow view against the functional SDC of the hand-off set. It
is printed by ``scripts/port_table.py``, which ``make check-handoff`` runs.
Run 026 ran the check without ``HANDOFF_ARRIVALS``, so the table takes the
insertion from the midpoint of the view (243.0 ps on ``clk``, 69.4 ps on
``ring_clk``) and not the mean arrivals of sign-off 026 (228.6 and 84.6 ps
at SS). The view's tables are read at a 20 ps transition and the SDC's 5 fF
output load. An input's margin is the period less the setup uncertainty,
the external delay, the insertion and the view's setup time. An output's
margin is the period less the uncertainty, the external delay and the
view's clock-to-output time, plus the insertion. Against the sign-off mean,
the input margins on ``clk`` would be 14.4 ps larger and its output margins
14.4 ps smaller, and on ``ring_clk`` the input margins 15.2 ps smaller and
the output margins 15.2 ps larger.

.. table:: Liberty SS view against the port budgets (hand-off of run 026)

   =========  =========  =====  ========  ========  ===============  =====  ======
   Interface  Direction  Ports  Clock     External  View arc         Value  Margin
   =========  =========  =====  ========  ========  ===============  =====  ======
   gate       input      65     clk       470.0     setup            197.4  100.2
   gate       output     1      clk       470.0     clock-to-output  370.1  413.5
   source     input      66     clk       470.0     setup            256.0  41.6
   source     output     1      clk       470.0     clock-to-output  357.7  425.9
   solution   input      1      clk       520.0     setup            160.2  87.4
   solution   output     68     clk       520.0     clock-to-output  526.8  206.9
   load       input      67     clk       570.0     setup            100.3  97.3
   load       output     1      clk       570.0     clock-to-output  446.4  237.2
   ring       input      33     ring_clk  4000.0    setup            649.6  4981.0
   ring       output     33     ring_clk  4000.0    clock-to-output  208.6  5560.8
   scan       input      31     clk       520.0     setup            90.6   157.0
   scan       input      1      ring_clk  4000.0    setup            48.4   5582.2
   scan       output     31     clk       520.0     clock-to-output  526.5  207.1
   scan       output     1      ring_clk  4000.0    clock-to-output  280.1  5489.3
   =========  =========  =====  ========  ========  ===============  =====  ======

Times are in ps. Note that the views hold neither the clock uncertainty nor
the 5% OCV derate, which the chip's own timing adds, so the margins above
are taken before derating. The flat timing of section 8 times the same
ports with derates. The untimed inputs are ``load_tuser[1]`` (reserved and
unread), ``scan_en`` (held by case analysis) and the two resets.

3.3 Resets
----------

Each clock domain has its own active-low reset. The block synchronizes it
by two stages and uses it as a synchronous reset, so a reset input may
change at any time against either clock. The block bounds the wire from
each reset pin to its first synchronizer stage to one core period. Both
clocks must run while a reset is held, for the minimum lengths listed
below. The table also gives the first input that the host can send after
each reset.

.. table:: Resets

   ==========  ===============================  ===============  ========================================
   Reset       Minimum length                   Synchronized to  First input after the reset
   ==========  ===============================  ===============  ========================================
   rst_n       64 clk cycles and 4 ring_clk     clk              A beat from the first clk cycle after
               cycles                                            ``rst_n`` rises, accepted once the
                                                                 synchronized reset has ended
   ring_rst_n  4 ring_clk cycles and 8 clk      ring_clk         A flit from the fourth ``ring_clk`` edge
               cycles                                            after ``ring_rst_n`` rises. Earlier
                                                                 flits are lost, whatever node they
                                                                 are for
   ==========  ===============================  ===============  ========================================

The two resets are independent, and either can be asserted alone. At power
up both are asserted together, with both clocks running, for the longer of
the two lengths. What each reset alone does is specified in Logone-NSV
Solver Engine: Interface, section 6. In short, a core reset returns the
core to idle with every register at zero, ends every open stream packet and
makes the ring node answer IN_RESET, but leaves the memories as they are,
so the host reloads them before the next step. A ring reset alone leaves
the core running and makes the node unaddressed. While a domain is in
reset, every port of that domain holds ``tvalid`` and ``tready`` low.

4. Operation
============

4.1 Streams
-----------

Every stream port transfers one beat of 64 bits per ``clk`` cycle while
``tvalid`` and ``tready`` are both high, and is registered next to its
pin. In each 1 us simulation step the host sends one gate beat and the
source packet, and the engine returns the solution packet. The stream
protocol and the load packets are specified in Logone-NSV Solver Engine:
Interface, sections 2 and 3.

Release 1.1 changes what the host reads from the solution packet and when
the next step can start. The first beats can leave while the engine still
solves, and the host reads the marks as given below.

.. table:: Solution marks and step end for the host

   ==========================  ====================================================
   Item                        Where the host finds it
   ==========================  ====================================================
   Singular mark               ``solution_tuser[0]``, the same on every beat
   Overrun mark                ``solution_tuser[1]`` of the ``tlast`` beat only; 0 on
                               every other beat
   Step end                    The later of the ``tlast`` beat's acceptance and the
                               ``source_tlast`` beat's acceptance (cycle F)
   Next gate or load beat      Granted in F + 4, accepted from F + 5
   STEP_COUNT, OVERRUN_COUNT   New values from two cycles after the ``tlast`` beat
   ==========================  ====================================================

A host that took the overrun mark from the first beat of a packet, as
release 1.0 allowed, must take it from the ``tlast`` beat. Every step needs
one source packet, also when the circuit has no node.

4.2 Host obligations
--------------------

The engine runs a static schedule that the host compiler writes for one
circuit, and it relies on the host for the rules below. Apart from the
address checks of the load port (``load_error``), the engine does not check
them.

.. table:: Host obligations

   ======================================  ==============================================
   Rule                                    Reason
   ======================================  ==============================================
   Load configuration, banks, index        The memories are not cleared by a reset, and
   tables, schedule, node table and        a step runs on what was loaded
   branch conductances before the first
   step, and again after every core reset
   Send no gate beat earlier than 60 clk   The engine copies the node table after the
   cycles after the last node table beat   load. A shorter gap g is no error but makes
                                           the step 60 - g cycles longer (Logone-NSV
                                           Solver Engine: Interface, section 2.4)
   Schedule against the 11-cycle lane      The lane pipeline is fixed. An extra stage
   latency and the other distances of      would break every compiled program
   Logone-NSV Solver Engine: Programming
   Model, section 6
   Read DISTANCES (ring address 23)        Release 1.6 shows a vector write at 7
   before a load, and load only a program  cycles, release 1.5 and earlier at 9 (read
   compiled for the distances it gives     as 0 there). A program of the other distance
   (0x7B697 on release 1.6)                gives wrong results with no status bit set,
                                           unless it issues no vector read 7 or 8
                                           cycles after a write to the same element
   At most 24 nodes and 192 matrix         64 bank entries in each of the three lanes
   entries
   At most 8 elimination levels in the     The step budgets of 240 and 960 cycles hold
   host's ordering                         up to this depth
   Schedule within 512 words, sections     The end registers hold 9 bits
   ending at word 511 at the latest
   Name no element in a MARK word within   The pass and the output read a marked
   10 cycles after its last write, and     element at once (Logone-NSV Solver Engine:
   write no BR slot of a device output     Programming Model, sections 6.1 and 6.2)
   from the lanes
   No write to configuration registers     Such a write is dropped and sets
   by the ring while a step runs           ``write_dropped``
   ======================================  ==============================================

Within these limits the step budgets hold on release 1.6 for every case of
the bench, 32 devices and 32 outputs included: the worst quiet step is 238
cycles and the worst event step 952, both on conducting, with sep8_open at
231 and 938, sep8_devices at 230 and 929 and sep7_devices at 210 and 894
(run 046, and the bench of run 051). Release 1.5, with a vector distance of
9, missed both on conducting (262 and 1,032 cycles).

4.3 Register ring
-----------------

The ring nodes of the eight engines are connected in series, ``ring_out``
of one engine to ``ring_in`` of the next, and the last back to the host.
Each node passes every flit to its output one ``ring_clk`` cycle later, so
a flit goes round eight engines in eight cycles plus the chip's own
registers.

After a ring reset every node is unaddressed. The host then sends one
enumerate packet with ``node`` = 0. Every node passes the packet on with the
field increased by one, and an unaddressed node takes the field as its
address, so the engines are numbered 0 to 7 in ring order and the packet
returns with 8, which confirms the count. An engine whose ring domain is
reset alone is unaddressed until the host's next enumerate packet, which
gives it its ring position again and changes no other address. The chip
may therefore reset the ring domains together or one at a time, and the
host enumerates the ring after every ring reset.

A read or write packet is answered by the node whose address it carries.
The answers that the host must expect besides DONE, ACCEPTED and PENDING
are listed below.

.. table:: Ring answers that ask the host to retry

   ========  ====  ==========================================  ==========================
   Status    Code  Cause                                       Host action
   ========  ====  ==========================================  ==========================
   BUSY      4     A handshake with the core is still open     Access the node again at
                   (at most 12 ring_clk cycles)                least 12 cycles later
   IN_RESET  5     The core of that engine is in reset         Retry after the reset
   NONE      0     No node has that address                    Enumerate the ring again
   ========  ====  ==========================================  ==========================

4.4 Step length
---------------

Release 1.2 records how long every step took, so that the host sees a late
step on the real pattern and sources. A step is late when it is longer than
STEP_LIMIT, which is 960 cycles (1 us) after a core reset and can be set
while the engine is idle. The registers are specified in Logone-NSV Solver
Engine: Interface, section 4.1, and are listed below.

.. table:: Step length registers, release 1.2

   =======  ============  ====  ==================================================
   Address  Register      Bits  Use by the host
   =======  ============  ====  ==================================================
   8        STEP_LIMIT    16    Step period in clk cycles; written by the ring or
                                by a load packet (target 4) while idle
   16       STATUS bit 7  1     ``late``: a step since the last clear was late;
                                cleared by bit 7 of CLEAR
   21       STEP_CYCLES   16    Length of the last step, from the gate beat to the
                                step end, saturating at 65,535
   22       LATE_COUNT    32    Late steps since the core reset
   =======  ============  ====  ==================================================

The figures of a step can be read from three cycles after its step end.
LATE_COUNT gives the number of late steps however seldom the host reads
it, and STEP_CYCLES the length of the last step only. On the worst patterns of release 1.1 at 32 devices and 32
outputs an event step takes up to 1,032 cycles (section 9), so with the
reset limit those steps count as late.

Release 1.2 changes no port and no pin. Against release 1.1 the ring writes
a configuration register from 16 bits of the data flit instead of 9, and a
load packet of target 4 may write addresses 0 to 8. A write to address 8
that release 1.1 refused with ``load_error`` is now taken.

4.5 Release 1.3 against release 1.2
-----------------------------------

Release 1.3 is a new layout of the release 1.2 function and a drop-in for
it. The die, core, every pin's name, layer, shape and place, the pin order
along each edge, the keep-out, the supply grid's pins and the port budgets
are those of release 1.2: the pin stage places every signal pin from a
table generated from release 1.2's routed DEF, and ``make check-pins``
compares the routed DEF with it (run 036). The registers and the
programming model are unchanged. Inside the block:

- Each of the ten SRAM clock pins has a clock gate of its own, open only in
  the cycles of its macro's access and always in shift mode. The gates
  are inside the block and change no port timing.
- The lane banks stand in one column east of their lanes.
- Power, IR drop and hold are new (section 6 and the main figures).

4.6 Release 1.4 against release 1.3
-----------------------------------

Release 1.4 is a new layout of the release 1.3 function, outline and pins,
and signs off at two core clocks. The die, core, every pin's name, layer,
shape and place, the pin order, the keep-out, the M9 supply pins, the port
budgets, the registers and the programming model are those of release 1.3
(``make check-pins``, run 041). The chip chooses the grade of each engine
by its ``clk``:

.. table:: Speed grades of release 1.4

   =========  ============  =================  ==================  ===================  ==========
   Level      ``clk``       Hand-off SDC       Worst quiet step    Worst event step     STEP_LIMIT
   =========  ============  =================  ==================  ===================  ==========
   nsv        960 MHz       ``nsv_*.sdc``      262 cycles, 272.9   1,037 cycles,        960
              (1041.6 ps)                      ns                  1,080.2 ns
   nsv1050    1.05 GHz      ``nsv1050_*.sdc``  262 cycles, 249.5   1,037 cycles,        1,050
              (952.3 ps)                       ns                  987.6 ns
   =========  ============  =================  ==================  ===================  ==========

The step figures are the bench's worst cases at 32 devices and 32 outputs
(conducting), the event step with the 5 cycles to the next gate beat.
STEP_LIMIT returns to 960 after every core reset (Interface, section 4.1),
so at 1.05 GHz the host writes 1,050 after each core reset,
or every event step above 960 cycles counts as late. The ring clock and
scan shift stay at 100 MHz at both grades. One GDS, LEF, netlist, Liberty
pair and SPEF pair serve both grades, with an SDC for each grade, mode and
corner. Inside the block:

- Synthesis and layout are closed at 952.3 ps, so the cell mix and the
  sizes differ from release 1.3's.
- The bank column stands 52 um in from the east edge and takes the lower
  92% of the core.
- Each SRAM has M5 straps of its own at a 2.16 um pitch, and the channel
  between the schedule RAMs has a strap pair at each end. The M9 supply
  pins are unchanged.

The port table of release 1.4 sets the slow view against each grade's
functional SDC (``make check-handoff``, run 041). It takes the insertion
from the view's midpoint, 216.7 ps on ``clk``, and gives the margins before
derating, as in section 3.2.

.. table:: Port margins of release 1.4 at both grades (run 041, ps)

   =========  =========  =====  ========  ===============  =====  ========  =========
   Interface  Direction  Ports  External  View arc         Value  960 MHz   1.05 GHz
   =========  =========  =====  ========  ===============  =====  ========  =========
   gate       input      65     470.0     setup            130.5  193.4     104.1
   gate       output     1      470.0     clock-to-output  365.4  391.9     302.6
   source     input      66     470.0     setup            125.0  199.0     109.7
   source     output     1      470.0     clock-to-output  394.3  363.0     273.7
   solution   input      1      520.0     setup            96.3   177.6     88.3
   solution   output     68     520.0     clock-to-output  508.5  198.8     109.5
   load       input      67     570.0     setup            59.2   164.8     75.5
   load       output     1      570.0     clock-to-output  389.3  268.0     178.7
   scan       input      31     520.0     setup            11.9   262.0     172.7
   scan       output     31     520.0     clock-to-output  495.7  211.6     122.3
   =========  =========  =====  ========  ===============  =====  ========  =========

The ring ports and scan chain 0 run on ``ring_clk`` and keep the margins
of section 3.2 at both grades.


4.7 Release 1.6 against release 1.5
-----------------------------------

Release 1.6 is a new layout with one change of the programming model. A
lane write to the working vector is seen by an operation issued 7 cycles
after its producer, instead of 9, and the read-only ring register
DISTANCES (address 23, 0x7B697) gives the engine's distances (Logone-NSV
Solver Engine: Programming Model, section 6, and Interface, section 4.3).
The event unit and the output port see a lane write at 12 cycles instead
of 13. The lane latency, the other distances, the die, core, every pin's
name, layer, shape and place, the pin order, the keep-out, the M9 supply
pins and the port budgets are those of release 1.5 (``make check-pins``,
run 051).

A program compiled for release 1.5 runs unchanged on release 1.6 only if
it issues no vector read 7 or 8 cycles after a write to the same element.
Of the 43 release 1.5 case files, 19 do so and run unchanged, and the
other 24 give other results (run 048), so the host recompiles its programs
and checks DISTANCES before a load (section 4.2).

.. table:: Worst steps of release 1.6 at both grades

   =========  ============  ====================  =======================  ==========
   Level      ``clk``       Worst quiet step      Worst event step         STEP_LIMIT
   =========  ============  ====================  =======================  ==========
   nsv        960 MHz       238 cycles, 247.9 ns  957 cycles, 996.8 ns     960
   nsv1050    1.05 GHz      238 cycles, 226.6 ns  957 cycles, 911.4 ns     1,050
   =========  ============  ====================  =======================  ==========

The figures are the bench's worst cases (conducting), the event step with
the 5 cycles to the next gate beat, so at 960 MHz the worst event step is
on time against the reset limit of 960 cycles.

5. Scan
=======

Every flop is a scan flop on one of 32 chains, and every clock gate opens
when ``scan_en`` is high. In shift mode ``scan_en`` is high and both clocks
run at 100 MHz. Chain 0 holds the ring domain and is clocked by
``ring_clk``, and chains 1 to 31 hold the core domain on ``clk``, so no
chain mixes clocks. ``scan_in[k]`` and ``scan_out[k]`` are the ends of
chain k. The chains are listed below.

.. table:: Scan chains (``make scan-shift`` on the layout of run 026)

   ========  ========  ==============  ========================
   Chains    Clock     Length (flops)  scan_out against scan_in
   ========  ========  ==============  ========================
   0         ring_clk  143             Inverted
   1 to 15   clk       592             True
   16        clk       593             Inverted
   17 to 30  clk       592             True
   31        clk       593             Inverted
   ========  ========  ==============  ========================

The 32 chains hold 18,497 flops, and the longest takes 593 shift cycles.

The chip connects each pair to its test controller, or joins chains of the
same clock in series. A chain must not join chain 0 to a core chain,
because their clocks are asynchronous in functional mode. The scan shift
check passes every chain of the clock tree stage's netlist without delays,
and the shift timing is signed off in the shift mode at SS and FF (run 026).
Since release 1.6 the chains are ordered again after the clock tree, with
the flops of one clock leaf kept together (run 050). The order of flops in
each chain is kept in ``scan_chains.tsv`` of the layout build.

``scan_en`` must be low in functional mode. Capture cycles have not been
simulated, and no test patterns are delivered.

6. Power and IR drop
====================

Power was measured at TT on the activity of the bench's workload run
(``+test=workload``, 41.7 us). It is an estimate, because the SRAMs have
only a typical view and their power is what that view gives plus the
specification's estimate added to each instance, and because the activity
comes from a simulation without cell delays, which leaves glitch power out.
The parts of the total are listed below.

.. table:: Power of one engine (TT, workload, estimate)

   ========================  =====================  =====================
   Part                      Release 1.1, run 026   Release 1.3, run 036
   ========================  =====================  =====================
   Total                     65.5 mW                45.3 mW
   SRAM macros               36.8 mW                17.1 mW
   Sequential cells          18.5 mW                18.4 mW
   Clock network             7.6 mW                 7.2 mW
   Combinational cells       2.7 mW                 2.6 mW
   Leakage (in the total)    1.0 mW                 1.0 mW
   ========================  =====================  =====================

Release 1.2 drew 65.4 mW (run 028). The SRAM figure of release 1.3 holds
the specification's fixed estimate of 14.1 mW for the seven macros. At
the slow corner (SS, 0.63 V, 100 C) the leakage of release 1.3 is 1.68 mW,
0.78 mW of it in the cells and 0.90 mW in the macros' typical views
(``make leakage-record`` on the routed DEF of run 036, estimate); the
power at SS was not otherwise taken.

The static IR drop was computed on the routed grid with every M9 strap
held at the supply along its whole length, at the power above.

.. table:: Static IR drop at TT on the workload (limit 2.5% a rail)

   ======  ==========================  ==========================  ==========================
   Rail    Release 1.1, run 026        Release 1.2, run 028        Release 1.3, run 036
   ======  ==========================  ==========================  ==========================
   VDD     1.79% (12.5 mV)             1.77% (12.4 mV)             0.88% (6.2 mV)
   VSS     2.27% (15.9 mV)             2.25% (15.7 mV)             0.84% (5.9 mV)
   ======  ==========================  ==========================  ==========================

The worst points of releases 1.1 and 1.2 lie at lane 0's bank at (66.0,
91.7) um, and that of release 1.3 at lane 0's bank at (165.5, 102.5) um.

Because the drop of the chip's grid up to the M9 straps adds to the block's
own, the chip's grid must keep the sum within the limit. With release 1.3
the chip's share at each engine's straps is 1.62% (11.3 mV) on ``VDD``
and 1.66% (11.6 mV) on ``VSS`` at the same workload, with eight engines
drawing about 362 mW together; with release 1.1 it was 0.71% and 0.23% at
about 524 mW. A chip grid that met release 1.1's or 1.2's shares meets
release 1.3's.

Release 1.4 draws 45.5 mW at 960 MHz and 48.3 mW at 1.05 GHz on the same
workload, with the clock at each grade's period (run 041, estimate). Its
leakage at SS is 1.88 mW, 0.98 mW of it in the cells and 0.90 mW in the
macros' views (``make leakage-record``, run 041, estimate).

.. table:: Static IR drop of release 1.4 at TT (run 041, estimate)

   ======  ==================  ==================  ===================  ===================
   Rail    960 MHz             1.05 GHz            Chip's share, 960    Chip's share, 1050
   ======  ==================  ==================  ===================  ===================
   VDD     0.555% (3.88 mV)    0.571% (4.00 mV)    1.63%                1.73%
   VSS     0.590% (4.13 mV)    0.598% (4.18 mV)    1.67%                1.77%
   ======  ==================  ==================  ===================  ===================

The worst point of ``VDD`` lies at lane 0's bank and that of ``VSS`` at the
solution store. The chip's share is release 1.3's scaled to the eight
engines' power at each grade (364 mW and 386 mW together). With it
the sum on each rail stays within 2.5% at both grades: 2.18% and 2.26% at 960 MHz, 2.30% and 2.37% at 1.05 GHz (VDD and VSS).

7. Views
========

The views below are written by ``make handoff`` from the final database of
the layout, the one after the ECO stage, in one build, so they belong
together. ``HANDOFF_DIR`` names the output folder (``build/handoff`` by
default). The set described here is that of the layout of run 026.

.. table:: Hand-off views

   ==============  ========================  ===================================================
   View            Files                     Source and caveats
   ==============  ========================  ===================================================
   Layout          nsv.gds                   The final DEF merged with the kit's cell layouts.
                                             The SRAMs have no layout in the kit and are empty
                                             cells
   Abstract        nsv.lef                   Pins, supply straps and obstructions of the final
                                             database (section 2)
   Netlist         nsv.v                     The final netlist with the scan chains, without
                                             taps, decaps and fillers
   Timing model    nsv_ss.lib, nsv_ff.lib    One session per corner, from the functional SDC
                                             without driving cells and the corner's own
                                             extraction
   Parasitics      nsv_ss.spef, nsv_ff.spef  Extracted in the session of each corner. The kit
                                             has one set of RC rules, so the two carry the same
                                             parasitics
   Constraints     nsv_func_ss.sdc,          Each mode's SDC as read over the corner's SPEF,
                   nsv_func_ff.sdc,          with port delays fixed to that corner's reference
                   nsv_shift_ss.sdc,         pin. From release 1.4 the set is written for
                   nsv_shift_ff.sdc,         each grade: ``nsv_*`` at 960 MHz and
                   nsv1050_*.sdc             ``nsv1050_*`` at 1.05 GHz
   Clone record    Logone-NSV Solver         The registers cloned in the RTL and the
                   Engine: Clone Record      broadcast registers
   ==============  ========================  ===================================================

The following caveats apply to the set as a whole.

- Every timing figure on an SRAM path rests on the typical-only SRAM views,
  which carry a 10% derate each way, and is an estimate.
- The timing models are extracted models of the interface. They hold
  neither the clock uncertainty nor the OCV derate, and they leave out the
  path exceptions given with ``-through`` or ``-to``, which can make them
  tighter than the block.
- The parasitics and the timing models come from the layout tool's own
  extraction, which gives 6.9 ps less setup slack at SS than sign-off's
  (27.6 against 34.5 ps in the flat timing of section 8, run 026).
- In the shift-mode SDC every clock gate is open through its test enable.
  An open-source timer then passes no clock edge through the kit's clock
  gate cell and leaves the registers behind the gates untimed (22,888
  endpoints at SS on the hand-off of run 018, not counted again since).
  Sign-off times them.
- LVS traced the GDS's metal and vias to every cell pin, with the SRAMs as
  black boxes taken at their LEF pins. The kit has no LVS deck, and no
  device was extracted.
- DRC ran the flow's deck on 66 of the die's 330 windows of 10 um, as the
  sign-off command samples them, and found no marker beyond those that
  stock blocks show (run 026).

8. Hand-off check
=================

``make check-handoff`` holds the views to each other and reads them back
as a chip team would. It sets the two Liberty views against each other,
links each of them at a top level of one instance with the abstract, times
the netlist flat with each corner's SPEF and each mode's SDC, and prints the
port table of section 3.2. Its results on the database of run 026 are
listed below.

.. table:: Hand-off check (hand-off of run 026)

   =================================  =============================  ===================
   Check                              Result                         Sign-off 026
   =================================  =============================  ===================
   Liberty views, SS against FF       406 pins and 810 arcs each,    -
                                      fast at most 0.68 of slow
   Top level, SS view                 Setup +606.5, hold +41.2 ps    -
   Top level, FF view                 Setup +817.2, hold +21.9 ps    -
   Flat, func SS                      Setup +27.6, hold +22.2 ps     +34.5, +22.4 ps
   Flat, func FF                      Setup +268.3, hold +8.6 ps     +268.7, +4.9 ps
   Flat, shift SS                     Setup +777.6, hold +28.1 ps    +781.9, +22.4 ps
   Flat, shift FF                     Setup +918.3, hold +10.1 ps    +919.8, +4.9 ps
   Port table                         Every margin positive          -
   =================================  =============================  ===================

The top-level slacks come from ideal port delays at the clock edges and are
recorded only, since the chip sets its own budgets. The shift-mode hold
slacks lie above sign-off's because the registers behind the clock gates
are untimed there. At FF the functional hold slack of the flat timing also
lies 3.7 ps above sign-off's, whose worst hold path ends at a write data
pin of lane 0's bank. Without a sign-off report the port table of the check
takes the insertion from the view (243.0 ps on ``clk``, 14.4 ps above the
sign-off mean), and in run 026 it is the table of section 3.2.

To build the set from a copied database, put ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` into a layout folder and mark the database and
the GDS as up to date, so that make does not rebuild the layout::

    make -o build/flow_full/final.odb -o build/flow_full/final.gds handoff check-handoff \
        FLOW_DIR=build/flow_full HANDOFF_DIR=build/handoff

9. Known limits and open items
==============================

Release 1.6 meets both step budgets of the specification (238 and 952
cycles on conducting, run 051). Its open items are the routed wire length,
which misses the project's goal of 850,000 um (about 877,000 um, run 051),
and the points that the README lists as open. The items below are those of
the earlier releases, which stand for them. Sign-off 026 passes every check
that applies except the goals, and two goals of the specification remain
open for releases 1.1 to 1.5, the quiet and the event step budgets.

- The quiet step of conducting (the sep7 pattern with three leaf pairs
  joined by conducting diodes, 32 devices, 32 outputs, 168 entries and 8
  levels) takes 262 cycles against the budget of 240 (run 026). Its solve
  section alone takes 221 cycles with the copies of the merged pairs.
  sep8_open takes 259 cycles, because 15 open diodes wait for the voltage
  of node 2, which is written in the last 11 cycles of the solve, and
  sep8_devices takes 245, because the residuals of the device leaves are
  written last and the pass decides 9 cycles after the solve. sep7_devices
  meets the budget at 225. The device pass and the output run alongside the
  solve, and four devices a map update cycle (run 024) would shorten no
  quiet step.
- The event step of conducting takes 1,032 cycles against the budget of
  960 (run 026), with two eliminations of 372 cycles and two solves of 109.
  sep8_open takes 997 and sep8_devices 983, since the first pass decides 9
  to 23 cycles after the first solve and no voltage beat can leave before
  the re-solve ends. sep7_devices meets it at 927. Four devices a map
  update cycle would take sep8_devices to 969 at 855 um2 more area and a
  starting utilization of about 57% (run 024), and they are not built.
- The die of 31,643 um2 (run 026) is the outline handed to the chip with
  release 1.0, derived again at 54% after the final RTL of that release
  added 2.8% of cell area. It meets the area goal of at most 31,650 um2.
- Within the pattern sizes of sep7 and sep8 the step budgets hold with 9
  cycles (quiet, 231) and 19 cycles (event, 941) to spare (run 026).
- A gate beat sooner than 60 cycles after the last node table beat
  lengthens the step (section 4.2).
- The cell count is about twice the planned 50,000 (98,834 after synthesis,
  run 026).
- The static IR drop of release 1.3 is 0.88% on ``VDD`` and 0.84% on
  ``VSS``, which leaves the chip 1.62% and 1.66% of the limit at each
  engine (section 6); release 1.1 left 0.23% on ``VSS``.
- Power, IR drop and every SRAM-path figure are estimates on the
  typical-only SRAM views.
- The GDS holds the SRAMs as empty cells, and DRC and LVS treat them as
  black boxes.
- Capture cycles of scan have not been simulated, and no test patterns
  exist.
- The chip's share of the IR drop limit (section 6) rests on the block's
  figure at TT and on the workload run.
- The reference pin of each hand-off SDC is chosen on the layout tool's
  extraction and can differ from the pin that sign-off chooses. Both lie at
  the mean clock arrival of their own extraction.
- The port table of section 3.2 takes its margins before derating, and
  without a sign-off report it takes the insertion from the view, which
  read 14.4 ps above the sign-off mean on ``clk`` at SS (run 026).
