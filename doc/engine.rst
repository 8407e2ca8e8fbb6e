.. ===========================================================================
.. engine.rst : programming model of the solver engine
.. ===========================================================================

=============================================
Logone-NSV Solver Engine: Programming Model
=============================================

1. Overview
===========

The engine executes a static schedule that the host compiler writes for one
circuit. The schedule holds every operation of the elimination and of the
solve for the fill-in superset of all topologies. What changes at run time is
only the state of the switching devices. The event unit turns that state into
a node map (the representative of each node, and which rows are cleared), and
the lanes predicate their folds and clears on it, so the pattern of the
matrix never changes.

This document defines the machine state, the schedule word, every operation
class, the timing that the host compiler schedules against, the event unit's
algorithms and the order of a step. The reference model implements exactly
this, and the RTL and the testbench are checked against it.

2. Machine state
================

The state visible to the schedule is listed in the table below. ``L`` is the
lane count (parameter ``LANES``, 3 to 5), ``N`` the node count, ``B`` the
output branch count and ``D`` the device count, all set by configuration
registers.

.. table:: Machine state

   =================  ===========  ======================================================
   Name               Size         Contents
   =================  ===========  ======================================================
   BANK[l][e]         L x 64 x 64  Entry e of lane l: stamp S (bits 63:32), factor F (31:0)
   INDEX[l][e]        L x 64 x 10  Row r (bits 4:0) and column c (bits 9:5) of the entry
   P[l][k]            L x 12 x 32  Partial-sum registers of lane l
   W[n]               24 x 32      Working vector: folded right-hand side, then voltages
   INJ[n]             24 x 32      Injection copy, written by the source port
   BR[k]              32 x 32      Branch buffer: output currents
   XR[n]              24 x 32      Row exchange, indexed by column; residual scratch
   XC[n]              24 x 32      Column exchange, indexed by row
   BG[k]              32 x 32      Branch conductances, written by the load port
   R                  32           Last pivot reciprocal
   rep[n]             24 x 5       Representative of node n (0 to 23, or 31 for ground)
   MERGED[n]          24           rep[n] differs from n
   CLEARED[n]         24           Row n is replaced by an identity row
   =================  ===========  ======================================================

The vector regions W, INJ, BR, XR, XC and BG together form the vector space V.
An operation names a region by a 3-bit code and an element by an index.

.. table:: Vector region codes

   ====  ======  ========  ==========================================
   Code  Region  Elements  Notes
   ====  ======  ========  ==========================================
   0     W       24        Node indexed
   1     INJ     24        Node indexed, read only to the lanes
   2     BR      32        Branch indexed
   3     XR      24        Node indexed
   4     XC      24        Node indexed
   5     BG      32        Branch indexed, read only to the lanes
   6, 7  none    0         Read as +0, writes are ignored
   ====  ======  ========  ==========================================

An index beyond a region's size reads as +0. A lane write to such an index,
or into INJ, BG or regions 6 and 7, is ignored. In one cycle every lane that
reads the vector through its general port reads the same region, because the
class and ``aux`` of the word fix it (in an ELIM word that region is XR). The
vector unit selects the region once for all lanes.
When several lanes write one element in the same cycle, the lowest lane wins.
The host compiler never relies on either rule.

3. Arithmetic
=============

Every lane operation is one fused multiply-add ``result = C + s x A x B``
with ``s`` of +1 or -1, computed exactly and rounded once. The rules are
those of IEEE binary32 with round to nearest even, with the exceptions below.

- A subnormal operand is read as a zero of the same sign.
- The result is rounded to 24 significant bits with an unbounded exponent.
  A rounded magnitude of 2^128 or more gives an infinity, and one below
  2^-126 gives a zero of the sign of the rounded value.
- An exact zero sum of two non-zero terms is +0. When the product and C are
  both zeros, the result is -0 only when both are -0.
- Any NaN operand, infinity times zero, and the sum of infinities of opposite
  sign give the quiet NaN 0x7fc00000.

A move is performed as ``x x 1.0 + (-0)``, and a plain product as
``A x B + (-0)``. Both are exact for every finite normal value, keep the sign
of a zero, flush a subnormal and turn every NaN into 0x7fc00000.

The reciprocal is ``round(1/d)`` under the same rules. A pivot is singular
when d is zero after the input flush, infinite or NaN, or when its reciprocal
flushes to zero. 1/(+-0) is +-infinity and 1/(+-infinity) is +-0.

4. Schedule word
================

The schedule space holds 512 words of 64 bits, words 0 to 255 in the low
schedule RAM and 256 to 511 in the high one. Each word carries a header that
applies to every lane and one 10-bit slot per lane, for five lanes. Lanes
beyond ``LANES`` ignore their slots.

.. table:: Schedule word

   =======  =====  =================================================
   Bits     Field  Meaning
   =======  =====  =================================================
   63:59    class  Operation class (section 5)
   58:54    mod    Node index or wait count, by class
   53:50    aux    Region code (bits 2:0) and negate (bit 3), by class
   49:40    slot4  Lane 4
   39:30    slot3  Lane 3
   29:20    slot2  Lane 2
   19:10    slot1  Lane 1
   9:0      slot0  Lane 0
   =======  =====  =================================================

.. table:: Slot

   =====  =====  ===============================================
   Bits   Field  Meaning
   =====  =====  ===============================================
   9:4    a      Bank entry, or vector index, or partial sum (3:0)
   3:0    b      Partial-sum register 0 to 11; 15 leaves the lane idle
   =====  =====  ===============================================

A slot with ``b`` of 12 to 14 is idle too. Classes that use no partial-sum
register still need a ``b`` below 12 to be active.

A MARK word (class 25) has no slots. Its bits 48:0 name the vector elements
that the lanes no longer write in the running section, as given below.

.. table:: MARK word

   =======  =====  =================================================
   Bits     Field  Meaning
   =======  =====  =================================================
   63:59    class  25
   58:54    mod    Wait, low 5 bits
   53:50    aux    Wait, high 4 bits
   49       -      Zero
   48       br     Every element of BR
   47:24    xr     XR[n] in bit 24 + n
   23:0     w      W[n] in bit n
   =======  =====  =================================================

5. Operation classes
====================

In the table below F and S are the factor and stamp of bank entry ``a`` of
the lane, r and c its row and column from the index table, and Pb is
``P[b]``. ``V(x)`` is element x of the region that ``aux`` names, negated
when ``aux[3]`` is set. A predicated operation whose condition is false
writes nothing.

.. table:: Operation classes

   =====  =======  ==========================================================  ============
   Class  Name     Effect                                                      Writes
   =====  =======  ==========================================================  ============
   0      NOP      No operation; the sequencer then idles {aux, mod} cycles    none
   1      RESTORE  F := S                                                      bank
   2      CLEAR    if CLEARED[r]: F := 1.0 when r = c, else +0                 bank
   3      PUBROW   XR[c] := F                                                  vector
   4      PUBCOL   XC[r] := F                                                  vector
   5      FOLDROW  if rep[mod] = r: F := F + XR[c]                             bank
   6      FOLDCOL  if rep[mod] = c: F := F + XC[r]                             bank
   7      PIVOT    R := 1/F, singular test                                     R
   8      SETR     F := R                                                      bank
   9      SCALE    F := F x R, and XC[r] := the same value                     bank, vector
   10     UPDATE   F := F - XC[r] x XR[c]                                      bank
   11     PROD     Pb := F x XR[r]                                             partial sum
   12     PUPD     F := F - Pb x R                                             bank
   13     MACF     Pb := Pb - F x W[c]                                         partial sum
   14     MACS     Pb := Pb + S x W[c]                                         partial sum
   15     FIN      W[r] := Pb x F, or Pb x R when aux[0] is set                vector
   16     VLD      Pb := V(a)                                                  partial sum
   17     VLDREP   Pb := V(rep[a]); ground reads +0 before any negation        partial sum
   18     VADD     Pb := Pb + V(a)                                             partial sum
   19     VADDR    if rep[a] = mod: Pb := Pb + V(a)                            partial sum
   20     VMUL     Pb := Pb x V(a)                                             partial sum
   21     VST      V(a) := Pb (aux[3] ignored)                                 vector
   22     VSTC     V(a) := +0 when CLEARED[a], else Pb (aux[3] ignored)        vector
   23     PADD     Pb := Pb + P[a(3:0)], or Pb - P[a(3:0)] when aux[3] is set  partial sum
   24     ELIM     One elimination operation a slot, chosen by b (below)       by operation
   25     MARK     Marks elements final (section 6); the sequencer then        none
                   idles {aux, mod} cycles
   26-31  -        Reserved, executed as NOP with no wait                      none
   =====  =======  ==========================================================  ============

In an ELIM word each slot names its own operation in ``b``, so that the
operations of elimination, none of which uses a partial sum, share a word.
``mod`` serves the FOLDROW and FOLDCOL slots of the word, and ``aux`` is
ignored.

.. table:: Operations of an ELIM slot

   ==  ========  ==========================================================
   b   Name      Effect
   ==  ========  ==========================================================
   0   UPDATE    As class 10
   1   SCALE     As class 9
   2   PUBROW    As class 3
   3   PUBCOL    As class 4
   4   SETR      As class 8
   5   CLEAR     As class 2
   6   FOLDROW   As class 5
   7   FOLDCOL   As class 6
   8   PIVOT     As class 7
   9   PUBSCALE  XR[c] := F x 1.0 + (-0), and F := F x R
   10  RESTORE   As class 1
   11  UPDPUB    As UPDATE, and XR[c] := the result
   15  -         Idle (12 to 14 are idle too)
   ==  ========  ==========================================================

PUBSCALE reads F once and takes both of its results from that value.

UPDPUB writes the updated factor into the bank and into XR[c], the vector
element at the vector distance and the factor at the lane latency (section
6). The row of the next pivot can so reach XR as it is updated, and the
product of the next pivot's diagonal update (PROD) can start one exchange
write earlier than after a PUBROW.

MACF and MACS with ``aux[0]`` set also write their result into W[r] at the
vector distance (section 6), so the last term of a row sum can end a level
of substitution without a FIN or VST. Each slot of such a word writes the
row of its own entry. Both classes ignore the other ``aux`` bits.

FIN with ``aux[0]`` set multiplies Pb by R instead of by the factor, and
reads no bank entry. It serves the last pivot of an elimination section that
also holds the forward substitution (section 8.1): its z can be formed from
R as soon as R is written, without waiting for its SETR. FIN ignores the
other ``aux`` bits.

Each lane keeps a restored bit for each entry. Every bit is cleared when an
elimination section starts, and the write of an entry's factor sets it when
the write takes effect, 11 cycles after the issue. A read of F returns the
newest write of the running section that is visible to it at its distance
(section 6). When there is none, it returns F if the bit is set and S if it is
clear. A factor is therefore restored from its stamp when the elimination
first touches it, with no RESTORE operation. FOLDROW, FOLDCOL and CLEAR with a
false condition write nothing and leave the bit clear. A bank load beat writes
the factor, and the state of the entry's bit after it is not specified. The
load clears ``factors_valid``, so the next step eliminates again, every bit
is cleared as that elimination section starts, and no read can observe the
loaded factor or the bit. The host can therefore load any factor value.

A word carries at most one PIVOT, either as the one active slot of a PIVOT
word or as one slot of an ELIM word whose other slots hold other elimination
operations. A PIVOT issues at least 8 cycles (R + 1) after the previous PIVOT,
so that no reciprocal is in flight when it issues. Words that read INJ follow
the rule of section 6. The engine's behavior is undefined for a schedule that
breaks any of these rules, and the reference model rejects it. A schedule
must not look up rep[] or CLEARED[] at an index of 24 or more, nor fold an
entry whose row or column is 24 or more. In a FOLDROW or FOLDCOL word
``mod`` is the node being folded, and in a VADDR word it is the node that
receives. FIN, SCALE and the exchange writes use the entry's own row or
column as the vector index.

6. Timing
=========

A word issues in one cycle to every lane (cycle t, the address stage). The
lane pipeline is shown below. Every operation, moves included, passes through
all of it.

.. table:: Lane pipeline

   =======  =========  ==================================================
   Stage    Cycle      Work
   =======  =========  ==================================================
   1        t          Bank read address and index table lookup
   2        t+1        Bank data, vector, partial-sum and R operands read
   3, 4     t+2, t+3   Multiply (stage 3 takes a forwarded vector write)
   5        t+4        Addend read and alignment
   6, 7     t+5, t+6   Add
   8        t+7        Normalize
   9        t+8        Round
   10       t+9        Vector element written
   11       t+10       Bank factor and partial sum written (write mask
                       on bits 31:0 of the bank)
   =======  =========  ==================================================

The host compiler schedules against the visibility rules below. A value is
visible to an operation when that operation issues at or after the cycle
given. An earlier operation reads the old value.

.. table:: Dependency distances

   ==================================  =============================  ========
   Producer issued at t                Visible to operations issued   Distance
   ==================================  =============================  ========
   Bank factor (write stage)           t+11                           11
   Bank factor as the addend           t+6                            6
   Partial sum P                       t+9                            9
   Partial sum as the addend           t+6                            6
   Vector element (W, XR, XC, BR)      t+7                            7
   R after a PIVOT                     t+8                            R+1
   ==================================  =============================  ========

The addend rows describe the accumulation forward path. An operation whose
addend C is a partial sum (MACF, MACS, VADD, VADDR, PADD) or the factor of its
own entry (FOLDROW, FOLDCOL, UPDATE, PUPD) takes that addend in stage 5,
where the product's alignment starts, and sees every write to it by an
earlier operation of the same lane issued 6 or more cycles before. A chain of
dependent additions into one partial sum or one entry therefore runs at one
operation every 6 cycles. A multiplicand keeps the distances of its source.

A vector write is seen by every lane 7 cycles after its producer issued.
An operation issued 7 cycles after the producer reads the old value in
stage 2 and takes the write data in stage 3 instead. One issued 8 cycles
after it reads in the write cycle, and the vector unit forwards the write to
that read. Both forwards carry what the element will hold (the raw factor
of a PUBSCALE, not F x R) and only writes that the vector takes. A lane
write to INJ, BG, region codes 6 and 7, or a node region at index 24 or
more, is never forwarded. When lanes write one element in the same cycle the
lowest lane wins, in the element and in both forwards.

Release 1.5 and earlier engines have a vector distance of 9, and a program
compiled for one distance gives wrong results on the other without any
status. The host reads the distances from the DISTANCES register (Solver
Engine: Interface, section 4) before it loads a program.

The lane latency, from the bank read address to the factor write, is 11
cycles, and the reciprocal latency R is 7 cycles from the edge that samples
the pivot to the edge that writes R. These distances are parameters of the
reference model (``LANE_LATENCY``, ``REGISTER_DISTANCE``, ``VECTOR_DISTANCE``,
``ACCUMULATE_DISTANCE`` and ``RECIPROCAL_LATENCY``) and fixed in the RTL,
which gives them in the DISTANCES register.

The sequencer issues one word a cycle. A NOP word holds the issue for
``{aux, mod}`` further cycles. A word whose active slots read INJ (classes
16 to 20 with region 1) waits until every injection it reads has arrived
(section 8.3). The wait covers INJ[a] of every active slot of the lanes
present, a VADDR slot whatever its condition, and INJ[rep[a]] of a VLDREP
slot unless rep[a] is ground. An index of 24 or more never waits. A read
of an injection that the source packet does not write would wait for ever,
so a schedule must not contain one.

The wait holds the issue alone. Operations already issued, the reciprocal
and the vector writes in flight run on, so a wait moves every later read
against the writes issued before the word. A schedule must therefore keep
the following rule. For every word that reads INJ, issued in cycle c, each
read by an operation issued in a cycle t >= c must already see, at t, every
write issued before c to what it reads (bank factor, partial sum, vector
element or R), at the distances of the table above. A read may not be timed
to issue before such a write becomes visible. The rule is checked on the
issue cycles without injection waits, and it then holds for every arrival
of the source beats, because a wait only delays the word and every word
after it. A word counts as reading INJ when it has an active slot of
classes 16 to 20 with region 1, whatever its indexes and conditions, and
conditional writes count as writes.

A section of the schedule, ``[start, end)``, ends once every lane has written
the result of its last word and no reciprocal is in flight. The end is the
latest of the cycles below, each counted from the issue of the word named.

- The last word of any class, plus 11 (the lane latency).
- A final NOP or MARK word, plus its wait + 2.
- The last PIVOT of the section, plus 13 (R + 6).

The third term holds in every section, because the sequencer waits for the
reciprocal before it ends one. A compiled section places a SETR at least
R + 1 cycles after its last PIVOT, so the term can set the end only of a
section written by hand whose last word issues less than 2 cycles after its
last PIVOT.

6.1 Final elements
------------------

The event unit and the output read W, XR and BR while the solve section
still runs (section 8.4). They cannot tell by themselves when an element holds
its final value, so the schedule tells them with MARK words. The event unit
keeps one flag for each element of W and XR and one for BR as a whole. All
flags are cleared in the first cycle of every solve section, the cycle in
which its first word can issue, and a MARK sets the flags that it names in
the cycle in which it issues. A MARK that issues in that first cycle sets
its flags after the clear, so they count. A flag that is set, and every
flag once the section has ended, makes the element final for the reads of
section 8.4. MARK words in an elimination section have no effect beyond
their wait.

The ports of the event unit and of the output see a lane write only 12
cycles after its producer issued, since they take no forwarded value. A
MARK therefore covers only the writes issued at least 10 cycles before it.
The rule below keeps release 1.5's margin of one cycle more, so that its
schedules stay valid, and a schedule must keep it. No operation of the section
issued in the cycle of the MARK minus 10 or later may write an element that
the MARK names, where the br bit names every element of BR and conditional
writes count as writes. The rule survives every injection wait, because a
wait only moves the MARK further from the writes that it covers. The
engine's behavior is undefined for a schedule that breaks the rule, since
the pass and the output may then read an element before its last write.
The reference model checks the rule on the issue cycles without waits and
rejects such a schedule on the first step that runs the section. A schedule
without MARK words is correct and only slower, because every element is
final once the section has ended.

6.2 Device outputs
------------------

The device pass writes ``BR[output_slot]`` of every device with
``output_enable`` while the solve section runs (section 8.4), so the lanes
must not write such an element in any cycle of a solve section, nor read it
there. The reference model rejects a program whose lanes write one. Two
devices with ``output_enable`` must not name the same ``output_slot``. When
they do, the element holds the current of one of them, and which one is not
specified.

7. Node map
===========

7.1 Devices and islands
-----------------------

A device is a switch, a diode, or a switch with an anti-parallel diode,
joining node ``a`` to node ``b`` (either may be ground). The node table RAM
holds one word per device and one per node.

.. table:: Node table word for device k (address k, 0 to 31)

   =======  ==============  ===========================================
   Bits     Field           Meaning
   =======  ==============  ===========================================
   4:0      node_a          First node (0 to 23)
   5        a_ground        First node is ground
   10:6     node_b          Second node
   11       b_ground        Second node is ground
   17:12    gate_index      Gate bit that closes the switch
   18       gate_enable     The device has a switch
   19       diode           The device has a diode
   20       anode_b         The diode's anode is node b (else node a)
   25:21    output_slot     BR element that receives the device current
   26       output_enable   The device current is an output
   63:27    -               Zero
   =======  ==============  ===========================================

.. table:: Node table word for node n (address 32 + n)

   =======  ======  =======================================================
   Bits     Field   Meaning
   =======  ======  =======================================================
   4:0      island  Island of the node; 31 for a node tied to ground by
                    conductance
   63:5     -       Zero
   =======  ======  =======================================================

An island is a set of nodes joined by conductances alone. The host computes
the islands once from the circuit and numbers them 0 to 30, and gives
island 31 to every node that reaches ground through conductance. Unused node
words (n of N or more) must hold island 31.

The node field of a ground endpoint holds 0.

Device k is closed when ``(gate_enable and gate[gate_index]) or (diode and
diode_on[k])``.

7.2 Map update
--------------

On every map update the event unit processes devices 0 to D-1 in order, two
a cycle, with two label sets. The result is that of one device at a time. ``rep[n]`` starts as n and ``label[n]`` as the
island of n. Ground is label 31 in both sets. For each closed device with
endpoints a and b:

1. Let ``x`` and ``y`` be the representatives of a and b (ground is 31). When
   they differ, the device joins the tree: ground wins, otherwise the smaller
   index wins, and every node whose representative is the loser takes the
   winner. When they are equal, the device closes a loop or lies in parallel,
   and it carries no current.
2. The labels of a and b are joined the same way, ground winning.

After the last device:

- ``MERGED[n] = (rep[n] != n)``.
- A node whose label is not 31 belongs to a floating group. The lowest node
  of each floating group gets an identity row at 0 V (``FLOAT[n]``).
- ``CLEARED[n] = MERGED[n] or FLOAT[n]``.

The closed-device vector used by this update is kept as the factored state.

7.3 Peeling order
-----------------

The tree devices of the update form a spanning forest of every merged group,
rooted at its representative (ground where it is one). The event unit
records a peeling order once per map update: repeatedly take the lowest node
n that is not its own representative and has exactly one remaining tree
device, append (device, n, other endpoint), and remove that device. It stops
when no tree device remains.

8. Step sequence
================

8.1 Normal operation
--------------------

1. The gate beat is accepted. The source port then accepts the injection
   beats, writing INJ and setting each node's arrival flag.
2. Event check: the closed vector is computed from the new gate bits and
   the present diode states. A map update follows when it differs from the
   factored state, when ``factors_valid`` is clear, or when the node table
   has been written since the last update.
3. After a map update the sequencer runs the elimination section
   ``[ELIM_START, ELIM_END)``. ``factors_valid`` is set at its end when no
   pivot was singular.
4. The sequencer runs the solve section ``[SOLVE_START, SOLVE_END)``, or
   ``[EVENT_SOLVE, SOLVE_END)`` when an elimination ran in this pass. The
   host compiler writes into it the fold words, forward and backward
   substitution, the propagation of representatives' voltages into W for
   every node, the residual of every device endpoint into XR
   (``XR[n] = sum of S(n, j) x W[j] - INJ[n]``), and the listed branch
   currents into BR. Step 5 reads the residual of a node only while the node
   is merged. The compiler may also place the fold words and the forward
   substitution, up to z in W for every node, inside the elimination
   section, where they fill the cycles that the pivot chain leaves free,
   and point ``EVENT_SOLVE`` at the first word of the backward part of the
   solve section. Words before ``EVENT_SOLVE`` then end with the same state
   as the elimination section: z in W for every node and no partial sum
   still read. With ``EVENT_SOLVE`` equal to ``SOLVE_START`` both passes run
   the whole solve section. When ``EVENT_SOLVE`` lies outside
   ``[SOLVE_START, SOLVE_END]`` the whole solve section runs after an
   elimination as well. ``EVENT_SOLVE`` is 0 after a core reset, so a host
   that does not write it gets the whole solve section on every pass.
5. Device currents: the event unit sets ``Q[n] = XR[n]`` and processes the
   peeling order. For each entry (k, n, m) the current of device k flowing
   into n's side is ``Q[n]``, and when m is not ground
   ``Q[m] := Q[m] + Q[n]``, in order. Each addition is one FMA with 1.0 and
   one rounding under the rules of section 3. The current of device k is
   reported from node a to node b: ``Q[n]`` when n is b, and ``-Q[n]`` when
   n is a. The negation flips the sign bit, except that a NaN gives
   0x7fc00000. Open devices and closed devices outside the tree carry +0.
   Each device with ``output_enable`` writes its current into
   ``BR[output_slot]``.
6. Diode test, devices 0 to D-1 in order: for a closed device t is its
   current in the diode's forward direction, and for an open one t is
   ``W[rep[anode]] - W[rep[cathode]]``, formed as one FMA, where ground and
   a node whose representative is ground read +0. The representative holds
   the voltage before the solve copies it into its merged nodes, and the
   copy is exact. A conducting diode turns off when t is negative and
   non-zero. A blocking diode turns on when t is positive and non-zero. A
   NaN leaves the state unchanged. An open diode whose two ends both read
   +0 cannot change and is not tested.
7. When the new diode states change the closed vector against the factored
   state, a map update, elimination and solve follow (steps 3 to 6) once. A
   change after that second solve sets the step's overrun mark, and the new
   states take effect in the next step.
8. The output beats are sent: W[0] to W[N-1] two to a beat (the lower node in
   bits 31:0), then BR[0] to BR[B-1] likewise, with the high half +0 when a
   count is odd. With N and B both zero one beat of zeros is sent. The
   beats are also written to the solution store. Their sideband is given in
   Logone-NSV Solver Engine: Interface, section 2.1.

Steps 5 and 6 form the device pass, which runs alongside the solve section
of step 4, and the output of step 8 can start before that section ends
(section 8.4). The last solution beat is never accepted before the last
device pass has written the diode states, and the step does not end before
it. The step end, and the first cycle in which the next gate beat can be
accepted, are given in the Interface, sections 2.1 and 2.3.

8.2 factors_valid and the singular mark
---------------------------------------

``factors_valid`` is cleared by a core reset, by every accepted load beat, by
a ring write to a configuration register and by a singular pivot of an
elimination section. It is set when an elimination section ends with no
singular pivot. The singular mark of the solution stream is set by a
singular pivot of an elimination section and stays set on every step until
an elimination section ends with none. A PIVOT in a solve section writes R
and changes neither.

8.3 Arrival flags
-----------------

All arrival flags are cleared when a gate beat is accepted. Beat k of the
source packet writes INJ[2k] from bits 31:0 and INJ[2k+1] from bits 63:32 and
sets their flags. Beat k is accepted one cycle after beat k - 1 (the gate
beat, cycle 0 of the step, for beat 0) plus the idle cycles before it. Its
flags are set two cycles later, and a word that reads INJ[2k] or INJ[2k+1]
can issue from the cycle after that. Without gaps beat k is accepted in
cycle 1 + k, and its injections can be read from cycle 4 + k. With 10 idle
cycles before each of beats 1 to 4, beat 4 is accepted in cycle 45 and
INJ[8] can be read from cycle 48. A packet shorter than ``ceil(N/2)`` beats sets the missing
injections to +0, sets their flags 3 cycles after the ``source_tlast`` beat
is accepted and sets the ``source_short`` status bit.
Beats after the first ``ceil(N/2)`` and before ``source_tlast`` are accepted
and ignored.

8.4 Step timing
---------------

The cycles of a step are counted from the gate beat (cycle 0) to the cycle
in which the last solution beat is accepted, with the source beats following
without gaps and ``solution_tready`` high. The control phases take the
cycles below, D being the device count. The event check, the map updates
and the sections run one after another, and the device pass and the output
overlap the solve section as described after the table.

.. table:: Control phases of a step

   ===============  ==============================================================
   Phase            Cycles
   ===============  ==============================================================
   Event check      2
   Map update       5 + ceil(D/2), two devices a cycle, or 4 when D is 0
   Section start    1 after the event check or a map update. 0 for the solve
                    after an elimination, or 3 when the elimination section is
                    empty and the solve section is not
   Section          Issue cycles, NOP waits and injection waits included, up to
                    the section end of section 6. An empty section takes 1
   Device pass      The cycles by which a pass that calls a re-solve ends after
                    its solve section (described below), else none
   Output           From the end of the last solve section to the acceptance of
                    the last beat (described below)
   ===============  ==============================================================

The first word of a quiet step can therefore issue in cycle 3.

The device pass forms the device currents and the diode test of section 8.1
in one pass, alongside its solve section. It starts in cycle

   P = max(B, M + 4 x K, M + ceil(D/2))

where B is the first cycle in which the first word of the solve section can
issue (before any injection wait), M the first cycle of the elimination
section that preceded it in the step, and K the number of tree devices.
From cycle M the event unit records the peeling order at 4 cycles an entry
and, in a sweep of two devices a cycle, finds the open diodes whose ends
both read +0 (section 8.1, step 6). In a quiet step P is B. In cycle P, +0
is written into the BR slot of every device outside the tree that has
``output_enable``, all in one cycle.

The pass makes one read a cycle, in this order: one scan read for each open
diode that is tested, in device order, with both of its ends in one read,
then the peel reads, Q[n] of each entry followed by Q[m] when m is not
ground. No read overtakes another. Each read starts in a cycle g given by
the rules below, and a read that waits holds every read behind it.

- The first scan read starts no earlier than P. Every read starts at least 1
  cycle after the read before it. The first peel read starts no earlier
  than Ps, which is 2 cycles after the start of the last scan read, or
  P + 1 when no diode is scanned.
- A scan read waits for W[rep[anode]] and W[rep[cathode]] to be final (an end
  that reads +0 needs nothing). A read of Q[n] waits for XR[n], and a read of
  Q[m] waits for XR[m] when m is merged.
- An element is final for a read that starts in the cycle in which a MARK
  that names it issues or later, and for every read that starts at the end
  of the section or later (section 6.1).

A read is used 2 cycles after it starts, and at least 1 cycle after the use
of the read before it. The use of the Q[m] read launches the addition into
Q[m]. A read of a Q whose addition was launched fewer than 4 cycles before is
used once the sum is out, 4 cycles after the launch, and the reads behind it
wait as well, so repeated additions into one Q are at least 4 cycles apart.
The current of a device is written into BR 2 cycles after its Q[n] read is
used. The drain ends in cycle max(Ps + 1, U + 2, Us + 5), where U is the use
of the last read of the pass and Us that of the last scan read. A term whose
read does not exist is left out, so a pass without reads drains in P + 2.
The diode states are written when the drain ends, and the pass ends 2
cycles later. When the pass calls for a re-solve, the map update starts
when the solve section has ended or when the pass has ended, whichever is
later.

The output fetches one beat a cycle, in order, and a beat is accepted 2
cycles after its fetch when ``solution_tready`` is high. While
``solution_tready`` is low the output holds the presented beat and fetches
at most one beat behind it, and each later fetch waits for a cycle in which
a beat is accepted. A beat is fetched no earlier than the rules below allow.

- After a pass that could still call a re-solve (the only pass of a step, or
  a first pass that found no change), no beat is fetched before the cycle
  after that pass's drain ends. After the re-solve, no beat is fetched before
  the first cycle of its solve section, and the last beat is not fetched
  before the cycle after the drain of its pass ends.
- A voltage beat waits for those of its two elements that lie below N, so
  with N odd the last voltage beat waits for W[N-1] alone. A current beat
  waits for BR and for the device currents, which are written by the cycle
  after P and 2 cycles after the use of the last peel read. For the output
  an element is final 1 cycle after its MARK issues, or 1 cycle after the
  section end.
- The last beat is not fetched before the cycle before the section end.

Without MARK words every read of the pass and every beat waits for the end
of the section. The last beat waits for the last pass in every case, so the
diode states are written at least 3 cycles before it is accepted.

The engine records the length of every step from its gate beat to its step
end, which is this count when the source beats come ahead of the last
solution beat, and counts the steps longer than STEP_LIMIT (Logone-NSV
Solver Engine: Interface, section 4.1, release 1.2).

A write to the node table makes the event unit copy it again once the load
beats stop, and a core reset starts the same copy. The event check ends no
earlier than 62 cycles after the last node table beat was accepted, so a
gate beat accepted g cycles after that beat ends its event check in cycle
max(2, 62 - g). The counts above hold when the host keeps the gap of the
interface specification (Logone-NSV Solver Engine: Interface, section 2.4).
A shorter gap gives a correct step that is longer by the difference.

8.5 State after a core reset or a load
--------------------------------------

The state after a core reset and after a load beat is given in the table
below. A program must write an element of W, BR, XR or XC, a partial-sum register
or R before it reads that element, counting from the last core reset or
accepted load beat, whichever came later. The reads that count are those of
the lanes, the device pass (XR of every merged node, and W[rep[anode]] and
W[rep[cathode]] of every open diode that is scanned, an end whose
representative is ground reading nothing) and the output (W[0] to W[N-1]
and BR[0] to BR[B-1]). The
reference model gives these elements an undefined value at a core reset and
at every load, and rejects a program that reads one before writing it.

.. table:: State after a core reset and after a load

   ====================================  ==========================  ==========================
   State                                 Core reset                  Load beat
   ====================================  ==========================  ==========================
   Configuration and status registers    Zero, STEP_LIMIT 960        Configuration by target 4
   ``factors_valid``                     Clear                       Clear
   Singular mark, step counts            Clear                       Kept
   Diode states                          Every diode blocking        Kept
   Node table copy                       Stale, copied again         Stale after a target 3 beat
   Arrival flags                         Clear                       Kept
   Restored bits                         Clear                       Set by a target 0 beat
   Banks, index tables, schedule,        Kept, reloaded by the       Written by their targets
   node table, BG                        host before the next step
   INJ                                   Kept                        Kept
   W, BR, XR, XC, P, R                   Kept, undefined             Kept, undefined
   ====================================  ==========================  ==========================

The factors are not read before the first elimination after a core reset or
a load, because ``factors_valid`` is clear (section 8.2). INJ is written by
every source packet (section 8.3).
