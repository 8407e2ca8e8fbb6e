.. ============================================================================
.. 010_macro_pin_access.rst : SRAM pins off the router's tracks
.. ============================================================================

Run 010: SRAM pins off the router's tracks
==========================================

1 Run
-----

The first detailed route of the block, on the global routes after run 007,
stopped at once::

    [ERROR DRT-0073] No access point for u_solution_out.u_solution_store.u_macro/rd_out[0]
    (fakeram7_128x64). 655 pins have none (fakeram7_128x64/addr_in[0] FN: 1, ...
    fakeregfile_64x64/wdata_in[9] N: 1, ...)

Global routing had passed with no overflow, so nothing before the detailed
router showed the fault.

2 Diagnosis
-----------

Every SRAM pin is a 24 nm square on M4 at the macro's west edge, and M4
runs horizontally on tracks 48 nm apart from 12 nm. The macros were placed
on the site grid alone (rows of 270 nm from the core's edge at 2.16 um), so
only a macro whose origin lay on a multiple of 48 nm had its pins on
tracks. The schedule RAMs stand on the core's edge and were reachable. The
lane banks and both 128x64 macros, placed by the core's center, were not.

3 Fix
-----

The macro stage now moves each macro up by whole rows until its first
signal pin lies on a track of that pin's layer. The pins of each macro
share one pitch, so one pin decides. With rows of 270 nm and tracks of
48 nm this is at most 8 rows (2.16 um). The floorplan check still passes,
since each macro stays in its region. The route then finished, as listed
below.

===================================== ============= =============
Figure                                Before        After
===================================== ============= =============
Pins without access                   655           0
Detailed route                        stopped       13 s, 8 threads
Router violations                     none counted  0
===================================== ============= =============
