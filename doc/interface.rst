.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of nsv
.. ===========================================================================

======================================
Logone-NSV Solver Engine: Interface
======================================

1. Ports
========

Every stream port is an AXI4-Stream port of 64 data bits on ``clk``. A beat
transfers on a rising edge of ``clk`` at which both ``tvalid`` and ``tready``
are high. Every port is registered next to its pin. The ports are listed
below by interface.

.. table:: Ports

   ========================  =====  =========  ========  =====================================
   Port                      Dir    Width      Clock     Function
   ========================  =====  =========  ========  =====================================
   clk                       in     1          -         Core clock, 960 MHz
   rst_n                     in     1          -         Core reset, active low
   ring_clk                  in     1          -         Ring clock, 100 MHz, asynchronous
   ring_rst_n                in     1          -         Ring reset, active low
   gate_tdata                in     64         clk       Gate bits of one step
   gate_tvalid               in     1          clk
   gate_tready               out    1          clk
   source_tdata              in     64         clk       Two injections a beat
   source_tvalid             in     1          clk
   source_tlast              in     1          clk       Last injection beat of a step
   source_tready             out    1          clk
   solution_tdata            out    64         clk       Two voltages or currents a beat
   solution_tvalid           out    1          clk
   solution_tlast            out    1          clk       Last beat of a step
   solution_tuser            out    2          clk       {overrun, singular}
   solution_tready           in     1          clk
   load_tdata                in     64         clk       Load packets
   load_tvalid               in     1          clk
   load_tlast                in     1          clk       Last beat of a packet
   load_tuser                in     2          clk       Bit 0 marks the header beat
   load_tready               out    1          clk
   ring_in_valid             in     1          ring_clk  Ring flit valid
   ring_in_data              in     32         ring_clk  Ring flit
   ring_out_valid            out    1          ring_clk
   ring_out_data             out    32         ring_clk
   scan_en                   in     1          -         Scan shift enable; test enable of
                                                         every clock gate
   scan_in                   in     SC         -         Scan chain inputs
   scan_out                  out    SC         -         Scan chain outputs
   ========================  =====  =========  ========  =====================================

``SC`` is the number of scan chains, 32. The scan ports have no function in
the RTL (scan_out is held low) and are connected when the chains are
stitched. ``scan_en`` must be low in functional mode.

2. Step protocol
================

2.1 Normal operation
--------------------

A step starts when a gate beat is accepted. It ends in cycle F, the later of
the cycle in which the last solution beat (with ``solution_tlast``) is
accepted, called T below, and the cycle in which the source beat with
``source_tlast`` is accepted. Every step therefore takes one source packet,
also when N is 0. While a step is in flight the gate and load ports hold
``tready`` low. The source port accepts beats from the cycle after the gate
beat until ``source_tlast``. The engine presents the solution beats of
the step in order and holds each one until it is accepted. The engine takes
the order of operations in a step from the engine programming model
(Logone-NSV Solver Engine: Programming Model, section 8), which also gives
the cycle from which each beat can be presented, the first ones while the
engine still solves (section 8.4). The sideband of the beats is given in the
table below.

.. table:: Solution sideband

   ==================  ==========  ============================================
   Signal              Beats       Meaning
   ==================  ==========  ============================================
   solution_tuser[0]   Every beat  Singular mark (a singular pivot is in force)
   solution_tuser[1]   Last beat   Overrun mark, 0 on every other beat
   solution_tlast      Last beat   Last beat of the step
   ==================  ==========  ============================================

2.2 Arbitration when idle
-------------------------

The engine is idle when no step is in flight, no load packet is granted and
no gate grant waits for its beat. The idle bit of STATUS shows this state.
When the engine is idle, both ``gate_tready`` and ``load_tready`` are low
until a request is seen. The engine grants one port at a time, the load port
first: in a cycle in which ``load_tvalid`` is high, the load port is granted
and ``load_tready`` rises in the next cycle; otherwise a high
``gate_tvalid`` grants the gate port in the same way. A granted load port
stays granted until the beat with ``load_tlast`` is accepted. A granted gate
port accepts exactly one beat. A gate beat and a load beat can therefore
never transfer in the same cycle, and a step never starts on a half-written
load.

2.3 Orders that are free
------------------------

The table below lists the requests that can meet on one resource, and the
outcome. T and F are the cycles of section 2.1.

.. table:: Concurrent requests

   ==========================================  ==================================================
   Requests                                    Outcome
   ==========================================  ==================================================
   load_tvalid and gate_tvalid when idle       Load granted first; the gate beat waits
   Gate or load request up to the step end     The engine is idle from cycle F + 4. A request
                                               seen then or held from earlier is granted in
                                               F + 4, so ``gate_tready`` or ``load_tready`` is
                                               high in F + 5 at the earliest
   Source packet still open at T               The step ends with its ``source_tlast`` beat
   Ring read of the step counts near T         STEP_COUNT and OVERRUN_COUNT hold the new counts
                                               from cycle T + 2, whether or not the source
                                               packet has ended
   Ring read of the step length near F         STEP_CYCLES, LATE_COUNT and the late bit hold
                                               the figures of the step from cycle F + 3
                                               (section 4.1, release 1.2)
   Source beats before the gate beat           Wait; ``source_tready`` is low when idle
   ``solution_tready`` low                     The step holds; no input beat is lost
   Ring configuration write while not idle     Refused (section 4), STEP_LIMIT included: in a
                                               step, while a load packet is granted, and while
                                               a gate grant waits
                                               for its beat. A write in the cycle in which the
                                               request is seen still takes effect, before the
                                               packet or step
   Ring CLEAR of the late bit as it is set     The set wins. The bit is set in cycle F + 2
                                               and read as set from F + 3, so it stands after
                                               a CLEAR that takes effect in F + 2 or earlier
                                               and falls with one in F + 3 (release 1.2)
   Ring CLEAR of the overrun bit as it is set  The set wins. The bit is set in the later of two
                                               cycles: the end of the pass after the re-solve,
                                               when that pass finds a change, and the end of its
                                               solve section (Programming Model, section 8.4).
                                               It is read as set from the next cycle, no later
                                               than T
   Ring access during a core reset             Answered at once with status IN_RESET
   Ring access while a handshake is open       Answered at once with status BUSY
   Core reset in mid-packet                    The packet ends (section 6)
   Gate beat soon after a node table beat      Accepted; the step waits for the table copy
                                               (section 2.4)
   Ring configuration write near the step end  Refused with ``write_dropped`` up to F + 3, taken
                                               from F + 4, when the engine is idle. The late
                                               decision of a step therefore always uses the
                                               STEP_LIMIT in force at its gate beat
   Ring read of STATUS as a sticky bit is set  A sticky bit reads as set from the cycle after its
                                               set (the late and overrun bits above).
                                               ``load_error`` and ``source_short`` have no stated
                                               cycle: a read that reaches the core while the
                                               setting beat is taken may find the bit either way,
                                               and a read sent after the end of that packet finds
                                               it set
   Ring CLEAR of any sticky bit as it is set   The set wins, as for the late and overrun bits.
                                               ``write_dropped`` is set only by a ring write, so
                                               its set and a CLEAR never meet
   Ring CLEAR during a load packet or a step   Taken at once. CLEAR is not a configuration write
                                               and is never refused. A bit that it clears is set
                                               again only by a later event
   Ring read of a configuration register       Returns the value of the last beat taken that
   inside a load packet                        wrote it
   Ring write of SOLUTION_ADDR while not idle  Taken. SOLUTION_ADDR is not a configuration
                                               register
   Ring read of the solution store during a    Served. The half of the step before holds its
   step                                        beats until the step ends. A word of the half that
                                               the step writes reads its old or its new value
                                               until the step end, so the order is free there
   Ring read of DIODE_STATE during a step      Order free: the states before the step or those
                                               written by any device pass of the step so far.
                                               From the step end it holds the states of the last
                                               pass
   Ring reset in mid-handshake                 The access is lost and the handshake closes on the
                                               core side. The host enumerates and sends it again
                                               (section 6)
   Both resets together in mid-handshake       As a core reset. The node is unaddressed and every
                                               register takes its core reset value
   ==========================================  ==================================================

2.4 Gap after a node table load
-------------------------------

A load beat to the node table (target 3) makes the event unit copy the
table again once the load beats stop, and the event check of the next step
waits for that copy. The host must accept no gate beat earlier than 60 clk
cycles after the last node table beat, counted between the clk edges at
which the two beats transfer. The step counts of the programming model
(Logone-NSV Solver Engine: Programming Model, section 8.4) hold only with
that gap. A shorter gap g is not an error: the step runs correctly and takes
60 - g cycles more. A full load in the order of the reference model
(configuration, node table, banks, index tables, conductances, schedule)
keeps the gap without a wait, because far more than 60 beats follow the
node table.

3. Load packets
===============

A load packet is a header beat (``load_tuser[0]`` high) followed by data
beats, the last with ``load_tlast``. Data beats write consecutive addresses
from the header's start address. Every accepted load beat clears
``factors_valid``.

.. table:: Header beat

   =======  ============  =============================================
   Bits     Field         Meaning
   =======  ============  =============================================
   63:60    target        Memory or register file written (below)
   59:56    lane          Lane for targets 0 and 1
   55:9     -             Zero
   8:0      address       Start address
   =======  ============  =============================================

.. table:: Load targets

   ======  ==================  =========  ============================================
   Target  Written             Addresses  Data beat
   ======  ==================  =========  ============================================
   0       Lane bank           0 to 63    Stamp (63:32) and factor (31:0)
   1       Lane index table    0 to 63    Row (4:0) and column (9:5)
   2       Schedule space      0 to 511   Schedule word
   3       Node table RAM      0 to 127   Node table word
   4       Configuration       0 to 8     Register value in bits 31:0
   5       Branch conductance  0 to 31    Conductance in bits 31:0
   ======  ==================  =========  ============================================

A packet with another target, a lane of ``LANES`` or more for target 0 or 1,
a data beat past the last address, or a data beat with ``load_tuser[0]``
high is accepted to its end without effect beyond the point of the fault,
and sets ``load_error``. A header with ``load_tlast`` writes nothing and is
a fault only for its target or lane. ``load_tuser[1]`` is reserved and
ignored.

4. Registers
============

The configuration registers are written by load packets (target 4) or by the
ring, and read by the ring. Ring addresses of the status registers start at
16.

.. table:: Configuration registers

   =======  ===========  ====  ===================================================
   Address  Name         Bits  Meaning
   =======  ===========  ====  ===================================================
   0        NODES        5     N, 0 to 24
   1        BRANCHES     6     B, 0 to 32
   2        DEVICES      6     D, 0 to 32
   3        ELIM_START   9     First word of the elimination section
   4        ELIM_END     9     Word after the elimination section
   5        SOLVE_START  9     First word of the solve section
   6        SOLVE_END    9     Word after the solve section
   7        EVENT_SOLVE  9     First word of the solve after an elimination
   8        STEP_LIMIT   16    Step period in clk cycles, 960 after a core reset
                               (release 1.2)
   =======  ===========  ====  ===================================================

.. table:: Status registers (ring only)

   =======  ==============  ====  ================================================
   Address  Name            Bits  Meaning
   =======  ==============  ====  ================================================
   16       STATUS          8     Bit 0 idle, 1 factors_valid, 2 singular mark,
                                  3 overrun (sticky), 4 load_error (sticky),
                                  5 source_short (sticky), 6 write_dropped
                                  (sticky), 7 late (sticky, release 1.2)
   17       STEP_COUNT      32    Steps completed since the core reset
   18       OVERRUN_COUNT   32    Steps that ended with the overrun mark
   19       DIODE_STATE     32    Conducting diodes, bit k for device k
   20       CLEAR           8     Write: ones clear the sticky STATUS bits 3 to 7
   21       STEP_CYCLES     16    Length of the last completed step in clk cycles
                                  (release 1.2)
   22       LATE_COUNT      32    Steps since the core reset that were longer than
                                  STEP_LIMIT (release 1.2)
   23       DISTANCES       20    Dependency distances of the engine, 0x7B697
                                  (section 4.3, release 1.6)
   24       SOLUTION_ADDR   7     Word of the solution store to read
   25       SOLUTION_LOW    32    Bits 31:0 of that word
   26       SOLUTION_HIGH   32    Bits 63:32 of that word
   =======  ==============  ====  ================================================

The end registers hold 9 bits, so a section ends at word 511 at the latest
and a program uses at most 511 of the 512 words.

A write to addresses 0 to 8 while the engine is not idle has no effect and
sets ``write_dropped``. A write to a read-only register, or to an address
not listed, has no effect. A read of CLEAR or of an address not listed
returns 0. A register shorter than 32 bits reads as zero in the bits above
it. The ring writes a configuration register from bits 15:0 of the data
flit, and a load packet from bits 15:0 of its data beat, each register
taking its own width from bit 0.

4.1 Step length
---------------

Release 1.2 adds STEP_LIMIT, STEP_CYCLES, LATE_COUNT and the late bit, so
that the host can see a step that ran past its period on the real pattern
and sources. The length of a step is F - G, where G is the cycle in which
its gate beat is accepted and F its step end (section 2.1). With the source
beats ahead of the last solution beat this is the step count of the
Programming Model (section 8.4). The length counts up to 65,535 and stays
there, so STEP_CYCLES reads 65,535 for any longer step, which a long stall
of ``solution_tready`` can cause.

At the step end the length is written into STEP_CYCLES. A step whose length
is greater than STEP_LIMIT is late: it adds one to LATE_COUNT, which counts
modulo 2^32, and sets the late bit of STATUS. A step of exactly STEP_LIMIT
cycles is on time. A saturated step is late unless STEP_LIMIT is 65,535,
and with STEP_LIMIT at 65,535 no step is late. A ring read sees the
figures of a step from cycle F + 3, and the figures of the step before it
until then.

STEP_LIMIT is written like the other configuration registers, only while
the engine is idle. Unlike them, a ring write of STEP_LIMIT leaves
``factors_valid`` as it is, because the limit changes no program state. A
load packet that writes it clears ``factors_valid``, as every load beat
does. The step that follows is judged by the new limit.

.. table:: Step length registers at the resets

   ===========  ==========  ===========================
   Register     Core reset  Ring reset alone
   ===========  ==========  ===========================
   STEP_LIMIT   960         Kept
   STEP_CYCLES  0           Kept
   LATE_COUNT   0           Kept
   late bit     0           Kept
   ===========  ==========  ===========================

4.2 Solution store
------------------

The solution store keeps the output beats of the last two steps. Step s
writes its beats from word ``64 x (s mod 2)``, where s counts from 0 after
the core reset.

4.3 Dependency distances
------------------------

DISTANCES gives the lane timing that a program is compiled against (Solver
Engine: Programming Model, section 6). The host reads it before a load and
loads only a program compiled for the same distances. It is a constant of
the RTL, not changed by either reset, and a write to it has no effect and
sets no status bit. Release 1.5 and earlier engines read 0 at address 23.

.. table:: DISTANCES fields

   =======  ====================  =====
   Bits     Field                 Value
   =======  ====================  =====
   3:0      Vector distance       7
   7:4      Register distance     9
   11:8     Accumulate distance   6
   15:12    Lane latency          11
   19:16    Reciprocal latency R  7
   31:20    Zero                  0
   =======  ====================  =====

5. Register ring
================

5.1 Flits and packets
---------------------

The ring carries one 32-bit flit a ``ring_clk`` cycle. A packet is two
flits in consecutive cycles, a header and a data flit. The node passes every
flit to ``ring_out`` one cycle later, changed only as described here.

.. table:: Ring header flit

   =======  =========  ===================================================
   Bits     Field      Meaning
   =======  =========  ===================================================
   31:28    kind       1 enumerate, 2 read, 3 write; other kinds pass
   27:22    node       Node address
   21:14    register   Register address
   13:10    status     Written by the addressed node (below)
   9:0      -          Zero
   =======  =========  ===================================================

Every node passes an enumerate packet on with ``node`` increased by one,
modulo 64. An unaddressed node also takes the field, as it arrives, as its
address. An addressed node keeps the address it has. After a ring reset the
node is unaddressed. An enumerate packet sent with ``node`` = 0 therefore
returns with the number of nodes in the ring, and gives each unaddressed
node its position in ring order (0 for the first node after the host). A read or write packet whose ``node`` equals the
node's address is answered in place: the node writes the status field and,
for a completed read, the data flit.

.. table:: Ring status codes

   ====  ========  ==================================================
   Code  Name      Meaning
   ====  ========  ==================================================
   0     NONE      Not answered (no node had that address)
   1     DONE      Read data in the data flit
   2     ACCEPTED  Write taken, done once its data flit arrives
   3     PENDING   Read handed to the core; read again for the data
   4     BUSY      A handshake is open; nothing was done
   5     IN_RESET  The core is in reset; nothing was done
   ====  ========  ==================================================

5.2 Handshake with the core
---------------------------

The node hands each access to the core by a four-phase request and
acknowledge pair, each through a two-stage synchronizer, with the register
address and write data held in the ring domain while the request is high.
The core's reset state is synchronized into the ring domain.

- A write that finds no open handshake and the core out of reset starts a
  handshake and is answered ACCEPTED.
- A read of register x that finds no open handshake starts one and is
  answered PENDING. The core's value is held in the node when the handshake
  closes. The next read of x is answered DONE with that value and empties
  the hold, so a later read starts again. A write, or a read of another
  register, while a value is held discards it and starts a new handshake.
- A handshake takes at most 12 ``ring_clk`` cycles, counted from the header
  flit of the access that starts it. An access inside that window is
  answered BUSY, so the host spaces accesses to one node at least 12 ring
  cycles apart or polls.
- A core reset aborts an open handshake; accesses are answered IN_RESET
  until the ring domain sees the core out of reset.

6. Resets
=========

Each domain has its own reset input, synchronized by two stages and used as
a synchronous reset. While a domain is in reset every port of that domain
holds its ``tvalid`` and ``tready`` low, and every clock gate of the domain
is open.

.. table:: Minimum reset lengths

   ==========  ====================================  ====================================
   Reset       Minimum length                        Covers
   ==========  ====================================  ====================================
   rst_n       64 clk cycles and 4 ring_clk cycles   Synchronizer, the 11-stage lanes, the
                                                     ring's view of the core reset
   ring_rst_n  4 ring_clk cycles and 8 clk cycles    Synchronizer, the handshake's view in
                                                     the core
   ==========  ====================================  ====================================

A core reset returns the core to idle with every configuration and status
register at zero but STEP_LIMIT, which is set to 960, ``factors_valid`` clear, every diode blocking and the
node table copy marked stale. The state that it keeps, and which of it a
program may read, is given in Logone-NSV Solver Engine: Programming Model,
section 8.5. It ends every open packet on every stream
port: the stream masters must be restarted with the reset and begin again
at a first beat (a gate beat, a source packet's first beat, a load header).
The memories and the index tables are not cleared, but the host reloads
them with the configuration before the next step. The first beat
may be offered in the first cycle after ``rst_n`` rises; it is accepted once
the synchronized reset has ended.

A ring reset alone leaves the core running. The node becomes unaddressed,
``ring_out_valid`` is low during the reset, and any open handshake is
closed on the core side when it sees the request fall. Flits that reach the
node before the fourth ``ring_clk`` edge after ``ring_rst_n`` rises are
lost, whatever node they are for, so the host sends its first flit no
earlier. A packet that was in the ring during the reset must be sent again.
A packet can also lose only its data flit there, after its header has
passed. A write packet cut that way may already carry ACCEPTED from a node
further on, which hands a write to the core only with its data flit, so that
write is never executed. The host must therefore read back, or send again,
every write that was in the ring across a ring reset, and it treats a packet
that returns without its data flit as lost. An unaddressed node answers no
read or write, so the host must send one enumerate packet with ``node`` = 0
after a ring reset alone, before its next access to the node. The packet
gives the node its position in ring order again, changes no other address,
and returns with the number of nodes. An access to the node can follow in
the first ``ring_clk`` cycle after the enumerate packet has passed the node.
