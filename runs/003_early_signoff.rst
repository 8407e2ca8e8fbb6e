.. ============================================================================
.. 003_early_signoff.rst : early sign-off on the first placement
.. ============================================================================

Run 003: early sign-off on the first placement
==============================================

1 Run
-----

The early sign-off (``make early``) was run on the placed DEF of run 001. It
judges the locked limits, the taps, the constraints and their exceptions in
both modes, with ideal clocks. It took 5 minutes.

2 Result
--------

The checks that ran are listed below with their outcome.

============== ======= ====================================================
Check          Result  Remark
============== ======= ====================================================
lock           pass    2 of 2
placement      pass    taps judged on all 117,762 cells
exceptions     pass    every exception has its reason and matches paths
constrained    pass    ``rst_n`` and ``ring_rst_n`` bounded by set_max_delay
sdc            fail    15 of 23 items
============== ======= ====================================================

The failing items name ports that no ``[[timing.port]]`` entry of the
limits covers::

    fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns
    fail driver/func: ring_rst_n, rst_n, scan_in[0] and 31 more: driven by
         BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: gate_tdata[0], gate_tdata[10], gate_tdata[11]
         and 261 more: no [[timing.port]] gives input_ns

3 Diagnosis
-----------

The constraints are complete, since check_setup is clean in both modes. The
limits give budgets, drivers and loads for the functional ports in the
functional mode only, and none for the scan ports, the reset inputs or any
port in the shift mode.

4 Fix
-----

The entries below were added to a copy of the sign-off configuration and the
same DEF was judged again. Every check then passed (SIGNOFF PARTIAL, 4
passed, lock not applicable in the copy). They belong in the block's
sign-off configuration, since the locked limits may not change.

.. code-block:: toml

   [[timing.port]]
   name = "scan_in*"
   modes = ["func", "shift"]
   input_ns = [0.0, 0.52]
   driver = "BUFx2_ASAP7_75t_R"

   [[timing.port]]
   name = "scan_out*"
   modes = ["func", "shift"]
   output_ns = [0.0, 0.52]
   load_ff = 5

   [[timing.port]]
   name = "*rst_n"
   modes = ["func", "shift"]
   driver = "BUFx2_ASAP7_75t_R"

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 5

5 Not checked
-------------

The early run leaves out slack, crossings, clock latencies and every layout
check beyond the taps.
