.. ============================================================================
.. 030_release12_analysis.rst : power, wire, hold and IR of release 1.2
.. ============================================================================

Run 030: power, wire, hold and IR drop of release 1.2 before any change
=======================================================================

1 Run
-----

Release 1.2 is read as sign-off run 028 left it: the routed DEF, netlist
and database of the ECO (``eco/flow``), the routed DEF of release 1.1
(``flow``) and the sign-off output of ``nsv-eco1`` (``signoff/eco1``). No
layout was rebuilt and no sign-off check was run again. The records come
from the project's own targets, each run on that build::

    make lane-distance  CHECK_DEF=.../eco/flow/final.def   (and .../flow/final.def)
    make power-record   FLOW_DIR=.../eco/flow RECORD_SIGNOFF=.../signoff/eco1
    make wire-record    FLOW_DIR=.../eco/flow RECORD_SIGNOFF=.../signoff/eco1
    make hold-record    FLOW_DIR=.../eco/flow PARASITICS_DIR=.../signoff/eco1/parasitics

The power and wire sums were held against the figures that run 028
recorded. The lane, power and wire targets each failed on their planted
faults (a bank moved away, a bank with no internal power, a cut activity
file, a wire sum 10 um short). The hold record has no planted fault. Power
figures rest on the typical-only SRAM views and the fixed macro estimates
of the specification, so every power figure below is an estimate.

2 Power
-------

The sign-off groups every cell as macro, sequential, clock (a cell that
drives a clock net) or combinational. The record traces the clock nets from
``clk`` and ``ring_clk`` through buffers, inverters and clock gates in the
routed DEF of the ECO, whose connections are those of ``final.v``. A cell
without a hierarchical name is counted in the unit that most of its loads
belong to. The four sums meet the figures of ``report.json`` to 0.001 mW.

.. table:: Power by part, run 028, power/instances.tsv and report.json (mW, TT, estimate)

   ==========================  ========  =========  =======  =====  ======  ========
   Part                        Internal  Switching  Leakage  Fixed  Total   Sign-off
   ==========================  ========  =========  =======  =====  ======  ========
   SRAM macros                 21.606    0.029      0.902    14.1   36.637  36.637
   Sequential                  18.100    0.321      0.018    -      18.439  18.439
   Clock network               2.344     5.238      0.002    -      7.583   7.583
   Combinational               0.748     1.822      0.122    -      2.692   2.692
   All                         42.798    7.409      1.044    14.1   65.351  65.351
   ==========================  ========  =========  =======  =====  ======  ========

The macros are listed one by one below. Fixed is the estimate that the
locked limits add to each macro (3.0 mW for ``fakeram_256x64``, 1.8 mW for
``fakeram7_128x64``, 1.5 mW for ``fakeregfile_64x64``, 14.1 mW for the
seven). Clock edges is the toggle rate of each clock pin in the activity
times 1.345 pJ. It accounts for all of the macros' internal power, within
3 uW a macro.

.. table:: SRAM macros, run 028, power/instances.tsv and activity/activity.tcl (mW, estimate)

   =======================================  =====  =======  ===========  =========  =====  =============================
   Macro                                    Fixed  Leakage  Clock edges  Switching  Total  Clock running (source)
   =======================================  =====  =======  ===========  =========  =====  =============================
   u_sequencer.u_schedule_low.u_macro       3.0    0.129    2.582        0.003      5.716  clk 1.000 (free clock)
   u_sequencer.u_schedule_high.u_macro      3.0    0.129    2.582        0.000      5.711  clk 1.000 (free clock)
   u_lane0.u_bank.u_macro                   1.5    0.129    4.105        0.015      5.752  rclk, wclk 0.795 (lane gate)
   u_lane1.u_bank.u_macro                   1.5    0.129    3.961        0.007      5.598  rclk, wclk 0.767 (lane gate)
   u_lane2.u_bank.u_macro                   1.5    0.129    3.965        0.002      5.597  rclk, wclk 0.768 (lane gate)
   u_solution_out.u_solution_store.u_macro  1.8    0.129    2.582        0.002      4.513  clk 1.000 (free clock)
   u_event.u_node_table.u_macro             1.8    0.129    1.821        0.000      3.750  clk 0.705 (event gate)
   =======================================  =====  =======  ===========  =========  =====  =============================

Sequential power by unit follows. The working vector holds almost a third
of it, in 5,144 flops that all run on the free clock (the table also counts 10
spare flops, which take the vector's unit from their loads).

.. table:: Sequential and clock power by unit, run 028, power/instances.tsv (mW, estimate)

   ==============  =====  ==========  =====  =====  =============
   Unit            Flops  Sequential  Clock  Comb.  All with SRAM
   ==============  =====  ==========  =====  =====  =============
   u_sequencer     755    0.902       0.434  0.120  12.883
   u_lane0         2773   2.847       1.025  0.695  10.319
   u_lane1         2773   2.690       1.024  0.585  9.897
   u_lane2         2773   2.689       0.983  0.537  9.807
   u_vector        5154   5.915       2.671  0.591  9.176
   u_event         3333   2.740       1.094  0.079  7.663
   u_solution_out  168    0.196       0.067  0.039  4.816
   other units     880    0.460       0.286  0.048  0.790
   ==============  =====  ==========  =====  =====  =============

3 Duties and clock gating
-------------------------

Duties are the static probabilities of the workload's activity (run 028,
``activity/activity.tcl``), that is the share of cycles in which a pin is
high. The six clock gates give these enable duties, and each passes exactly
that share of clock edges.

.. table:: Clock gates, run 028, activity/activity.tcl

   =============================  ===========  =====
   Gate                           Enable duty  Flops
   =============================  ===========  =====
   u_lane0.u_clock_gate           0.7951       2773
   u_lane1.u_clock_gate           0.7671       2773
   u_lane2.u_clock_gate           0.7680       2773
   u_event.u_clock_gate           0.7054       3333
   u_reciprocal_clock_gate        0.0797       209
   u_load.u_clock_gate            0.0369       172
   =============================  ===========  =====

Of 18,609 flops (17 of them spare), 12,033 (64.7%) are behind a clock
gate, 6,426 run on the free ``clk`` and 150 on ``ring_clk``. The
free-running flops draw 7.437 mW of sequential power.

.. table:: Largest free-running register groups, run 028, power/instances.tsv (mW, estimate)

   ===========================  =====  ==========
   Register                     Flops  Sequential
   ===========================  =====  ==========
   u_vector.branch_conductance  1024   1.188
   u_vector.branch              1024   1.169
   u_vector.column_exchange     768    0.888
   u_vector.row_exchange        768    0.880
   u_vector.working             768    0.878
   u_vector.injection           768    0.873
   u_sequencer.queue_slots      147    0.177
   stream skid and out data     384    0.442
   other groups (156)           925    0.942
   ===========================  =====  ==========

The SRAM enables show how little the macros work while their clocks run.

.. table:: SRAM enable duty, run 028, activity/activity.tcl

   =======================================  ===================================
   Macro                                    Enables
   =======================================  ===================================
   u_sequencer.u_schedule_low.u_macro       ce_in 0.4208, we_in 0.0039
   u_sequencer.u_schedule_high.u_macro      ce_in 0.0000, we_in 0.0039
   u_lane0.u_bank.u_macro                   ren_in 0.1351, wen_in 0.0390
   u_lane1.u_bank.u_macro                   ren_in 0.0624, wen_in 0.0141
   u_lane2.u_bank.u_macro                   ren_in 0.0624, wen_in 0.0138
   u_solution_out.u_solution_store.u_macro  ce_in 0.0445, we_in 0.0445
   u_event.u_node_table.u_macro             ce_in 0.0039, we_in 0.0014
   =======================================  ===================================

A flop's clock pin draws 1.15 uW at the free clock, the intercept of
internal power against output toggle rate over 6,223 free-running SDFHx1.
The 768 flops of ``u_vector.working`` draw 0.88 mW of it. A word that is
written with random data flips about half its bits, so a word's write duty
is taken as twice the mean toggle rate of its bits over the clock. Words 0
to 6 are written in 0.2% to 0.6% of the cycles, and the bits of words 7
to 23 never toggle on this workload. Word-level clock gates of the working vector could save
about 0.88 mW, less the gates' own power.

4 Lane distances
----------------

``scripts/lane_distance.py`` gives the same figures on both routed DEFs,
since the ECO moved no cell. The vector's register centre is at
(80.1, 97.0) um.

.. table:: Lane register centre against bank read pins, run 028, eco/flow/final.def and flow/final.def (um)

   ====  =========  ===============  =====================  =======  =========
   Lane  Registers  Register centre  Bank read pins (ori.)  To bank  To vector
   ====  =========  ===============  =====================  =======  =========
   0     2773       (188.1, 77.1)    (70.2, 82.5) FN        118.1    109.9
   1     2773       (164.2, 87.2)    (70.2, 45.8) FN        102.8    84.7
   2     2773       (174.7, 41.1)    (147.6, 82.5) N        49.5     109.9
   ====  =========  ===============  =====================  =======  =========

All three lanes miss the 40 um goal of release 1.3.

5 Wire length
-------------

Each net counts in the unit of its driver. The routed lengths of the DEF
sum to 931,795.7 um, the run's ``wire_length_um`` exactly.

.. table:: Wire length by unit, run 028, eco/flow/final.def

   ======================  =======  =========  =====
   Unit                    Nets     Wire (um)  Share
   ======================  =======  =========  =====
   u_vector                24,555   282,810    30.4%
   u_event                 27,371   185,231    19.9%
   u_lane1                 16,494   129,317    13.9%
   u_lane2                 16,039   105,709    11.3%
   u_lane0                 15,024   100,952    10.8%
   u_sequencer             4,367    41,813     4.5%
   u_solution_out          2,339    37,365     4.0%
   other units and ports   6,507    48,599     5.2%
   all                     112,696  931,796    100%
   ======================  =======  =========  =====

The net classes below follow each buffered tree from its source to its
last loads. A source cell counts in the unit of its drivers, so the
vector's read multiplexers count as vector read ports, and a load cell in
the unit of its loads.

.. table:: Net classes, run 028, eco/flow/final.def

   ==========================  ======  =========  =========  ============
   Class                       Nets    Wire (um)  Mean (um)  Longest (um)
   ==========================  ======  =========  =========  ============
   Vector read ports           16,188  115,372    7.1        134.1
   Bank read data              192     18,242     95.0       171.9
   Bank write data             398     12,324     31.0       275.1
   Pivot reciprocal broadcast  74      2,436      32.9       88.2
   Pivot values                140     2,121      15.1       41.5
   Schedule-field broadcast    122     2,088      17.1       76.5
   ==========================  ======  =========  =========  ============

The two longest nets of the block, 275.1 and 272.4 um, are bank write
data.

6 Hold
------

``make hold-record`` times the routed DEF with the sign-off's FF
parasitics. It finds 1,428 hold buffers in release 1.2 (1,380 in release
1.1) and a worst hold slack of +8.2 ps on a scan hop of the event unit's
adder, as run 028 recorded.

.. table:: Hold buffers by path class, run 028, eco/flow/final.def and parasitics/FF.spef

   =================================  =======  ==================  =========
   Class                              Buffers  Endpoints buffered  Endpoints
   =================================  =======  ==================  =========
   Port paths (input port registers)  667      382                 408
   SRAM inputs                        456      418                 624
   of them bank write data            131      -                   -
   of them other SRAM data (wd_in)    196      -                   -
   of them addresses and enables      129      -                   -
   Scan hops                          266      239                 18,592
   Other functional                   39       20                  18,176
   Output ports, clock gate enables   0        6                   142
   All                                1,428    1,065               37,942
   =================================  =======  ==================  =========

Of the scan hops, 11,248 share a leaf buffer and need 14 buffers, and
7,306 share only a clock gate and need 218. The port paths take most
buffers on ``gate_tdata`` (332), ``source_tdata`` (248) and ``load_tdata``
(232).

.. table:: Worst hold endpoints by class at FF, run 028

   ================  =========================================  ==========
   Class             Endpoint                                   Slack (ps)
   ================  =========================================  ==========
   Scan hop          u_event.u_fadd.second[16]/SI               +8.2
   Scan hop          u_lane1.stage_partial_index[7][2]/SI       +9.2
   Scan hop          u_vector.injection[0][16]/SI               +9.3
   Other functional  u_event.u_b[0][2]/D                        +9.3
   Port path         u_ring.node_address[0]/D (ring_in_data)    +9.9
   Port path         u_ring.held_register[6]/D (ring_in_data)   +10.2
   SRAM data         u_solution_out.u_solution_store/wd_in[19]  +14.8
   SRAM data         u_event.u_node_table/wd_in[51]             +15.8
   Bank write data   u_lane2.u_bank/wdata_in[33]                +17.2
   Bank write data   u_lane2.u_bank/wdata_in[20]                +19.0
   SRAM address      u_lane0.u_bank/waddr_in[3]                 +22.9
   SRAM address      u_lane0.u_bank/raddr_in[5]                 +23.4
   ================  =========================================  ==========

Fourteen endpoints lie below the +10 ps goal of release 1.3, none of them
behind a hold buffer: 12 scan hops, the functional path above and the
``ring_in_data`` port path.

7 IR drop
---------

The static drop of run 028 (``report.json`` items ``drop/VDD`` and
``drop/VSS``, and the worst node of ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) peaks on both rails at lane 0's bank. It rests on
the estimated macro power.

.. table:: IR drop by rail, run 028 (estimate)

   ====  ==========  =====  ==================================================
   Rail  Drop (mV)   Drop   Place
   ====  ==========  =====  ==================================================
   VDD   12.4        1.77%  u_lane0.u_bank.u_macro, M1 node at (66.01, 91.68)
   VSS   15.7        2.25%  u_lane0.u_bank.u_macro, M1 node at (66.01, 91.68)
   ====  ==========  =====  ==================================================

8 Where the power and wire sit
------------------------------

Release 1.3 must lose 6.4 mW to reach 59.0 mW. The macro clock pins hold
the largest share that can go, because a macro draws its 1.345 pJ on every
clock edge whatever its enables. Three macros run on the free clock, and
the banks and the node table follow their unit's gate, while their enables
are high in a small share of the cycles. Stopping each clock pin outside
its enable would save at most the amounts below, less the new gates' own
power and any cycle of lead that a gate needs.

.. table:: Idle macro clock pins, run 028 (mW, estimate)

   =======================================  =============  ===========  ======  =========
   Clock pin                                Edges running  Enable duty  Now     Could go
   =======================================  =============  ===========  ======  =========
   u_sequencer.u_schedule_high clk          1.000          0.0039       2.582   2.572
   u_solution_out.u_solution_store clk      1.000          0.0445       2.582   2.467
   u_sequencer.u_schedule_low clk           1.000          0.4247       2.582   1.486
   u_event.u_node_table clk                 0.705          0.0039       1.822   1.812
   u_lane0..2.u_bank wclk (three)           0.767-0.795    0.014-0.039  6.017   5.846
   u_lane0..2.u_bank rclk (three)           0.767-0.795    0.062-0.135  6.017   5.346
   all ten                                                              21.602  19.528
   =======================================  =============  ===========  ======  =========

The free-running flops are a second source. The six register arrays of the
working vector, 5,120 flops, draw 5.9 mW of sequential power, nearly all
of it on their clock pins, and the vector's clock tree 2.7 mW more. The
word-level gates of ``u_vector.working`` alone would save about 0.88 mW.

The wire sits in the vector (30%), the event unit (20%) and the three
lanes (36%). The vector's read multiplexers to the lanes take 115,372 um,
12% of the block, and the bank read and write data 30,566 um, which lanes
placed near their banks would shorten.

9 Unchecked
-----------

The word write duty of the working vector is estimated from output
toggles, not from the write selects, which the flat netlist does not name.
The net classes depend on the unit given to unnamed cells. The power and
IR figures rest on the typical-only SRAM views and the fixed macro
estimates. No layout or sign-off was run for this record, so
``runs/runs.csv``, whose columns are those of a layout run, holds no row
for it.
