.. ============================================================================
.. 034_macro_clock_gates.rst : clock gates on the SRAM clocks and the vector
.. ============================================================================

Run 034: clock gates on the SRAM clocks and on the working vector
=================================================================

1 Cause
-------

Run 030 found 21.6 mW of clock-edge energy in the SRAM macros, charged on
every edge of a macro clock pin whatever the enable, while the enables are
high in 0 to 42% of the cycles, and 5.9 mW in the working vector's 5,144
flops, which all run on the free clock. Both changes below follow from it.
Neither changes a cycle count or a function.

2 Changes
---------

- **Step 1, SRAM clocks** (commit ``2ca8d33`` on the RTL of record). Each
  RAM wrapper puts a clock gate in front of its macro clock, enabled by the
  macro's own enable for that edge, with the scan enable as test enable:
  both schedule RAMs, the solution store, the node table, and each bank's
  read clock (read enable) and write clock (write enable) apart. The
  macro models keep their read data while the enable is low, so a stopped
  clock changes nothing that they give. The clock tree stage takes the
  gate's clock pin off the tree instead of the macro's, moves the gate
  beside the macro's clock pin after the tree is built, hangs it on the
  net above the nearest leaf and sizes it to ICGx4_ASAP7_75t_L. With the
  ICGx1 of the clock-gate wrapper the gated pins saw about 400 ps of slew,
  and hold repair at the tree stage took 2,252 buffers.
- **Step 2, working vector** (not kept). One gate a region of the vector
  (working, row exchange, column exchange, branch, branch conductance,
  injection), enabled by the OR of every write into the region, with the
  word enables kept.

3 Result
--------

Each step on its own build of the release 1.2 floorplan, judged with
``signoff run signoff/nsv.toml --only slack,electrical,clocks,power`` and
the locked bench (``--only design,bench``). The bench passed 16 of 16 runs
on both, with every step at the model's cycle count, equivalence was proved
with its planted fault caught, and the four-state reset check passed 3 of
3. Power rests on the typical-only SRAM views and is an estimate.

.. table:: Clock gates, run 034 (power at TT on the workload, estimate)

   ==============================  ===========  ===========  ===========
   Figure                          Run 031      Step 1       Step 2
   ==============================  ===========  ===========  ===========
   Cells after synthesis           99,227       99,088       99,197
   Power (mW)                      64.89        45.5         37.3
   SRAM macros (mW)                36.63        17.1         17.1
   Sequential (mW)                 18.42        18.4         12.7
   Clock network (mW)              7.24         7.2          4.9
   Combinational (mW)              2.60         2.8          2.6
   Setup, worst at SS              +36.0 ps     +38.2 ps     +39.6 ps
   Hold, worst at FF               +9.0 ps      +2.1 ps      +9.5 ps
   Hold buffers, final netlist     1,127        1,256        1,445
   ==============================  ===========  ===========  ===========

Step 1 alone takes the power 19.4 mW under run 031, beyond the 59.0 mW
target. Its worst hold is a bank write data pin of lane 1 (+2.1 ps), which
the ECO stage's hold margin of run 032 covers. Step 2 takes 8.2 mW more,
but the vector's gates clock the input port registers about 23 ps later at
FF (143 to 147 ps became 166 to 173 ps), their hold buffers rose from 560
to 852 while the scan inputs' fell from 399 to 202, and the count of 1,445
misses the goal of fewer than 1,380. Step 2 is therefore not taken into
release 1.3. The tree would need the vector's gated branches balanced
against the port registers first.

4 Weaknesses
------------

- A gate enable stuck at 1, or wider than the macro's enable, changes only
  power, so no bench run can see it. Only the power figure shows it.
