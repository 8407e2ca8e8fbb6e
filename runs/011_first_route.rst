.. ============================================================================
.. 011_first_route.rst : first routed block and its slack sign-off
.. ============================================================================

Run 011: first routed block and its slack sign-off
==================================================

1 Run
-----

The four-lane RTL (109,825 cells after synthesis) was taken through every
stage to the GDS: clock trees as in run 007, global and detailed routing on
M2 to M7, decaps and fillers, and the ECO stage. The sign-off was then run
on the final DEF with ``--only slack,electrical``, which took 8 minutes.

2 Result
--------

The routed figures are listed below. The flow's own slack is taken on
parasitics extracted with the kit's rules, at SS and FF in one session.

===================================== ================ ================
Figure                                Flow             Sign-off
===================================== ================ ================
Setup WNS, SS                         +26.3 ps         +36.9 ps
Setup TNS, SS                         0.0 ps           0.0 ps
Hold WNS, SS                          +23.7 ps         +20.8 ps
Hold WNS, FF                          +7.4 ps          +5.9 ps
Global route overflow                 0                
Router violations                     0                
Design area                           20,990 um2       
Clock latency, clk, SS (registers)    232 to 268 ps    
Clock latency, clk, FF (registers)    133 to 159 ps    
===================================== ================ ================

Global routing reported 283 gcell edges over the adjusted capacity by 291
tracks, all with free tracks, so no edge is over its real capacity. The
edges lie in two columns near x = 99 to 110 um and x = 156 um, where the
working vector meets the lanes. Detailed routing took 13 s on 8 threads.
The ECO stage found nothing to repair and wrote its database unchanged.

The slack group passed all 36 items. The worst paths were::

    setup/func/SS   0.036895 ns  u_reciprocal.divisor_held[17]/QN to u_reciprocal.pending_digit[0]/D
    hold/func/FF    0.005898 ns  ring_in_data[8] to u_ring.held_data[8]/D
    hold/func/SS    0.020814 ns  scan_in[13] to u_lane1.read_column[4]/SI

The electrical group failed on one item::

    fail port_buffers: 113 ports meet logic with no buffer or pad between:
         gate_tdata[0], gate_tdata[10], gate_tdata[11], gate_tdata[12], ...

3 Diagnosis
-----------

Every slew, capacitance and fanout item passed at all corners and modes.
The flow put no buffer on the block's ports, so an input that fans out
into logic (the skid buffers of the streams) meets that logic at the pin.

4 Fix
-----

The repair stage now buffers every input and output port before its
electrical repair. Run 012 shows the result on the three-lane RTL.

5 Not checked
-------------

Only the slack and electrical groups ran. Figures on SRAM paths are
estimates, since the SRAM views are typical only. The FF libraries lack
the A to Y arcs of XNOR2x1, XNOR2x2, XOR2x1 and XOR2x2 in RVT (STA-1122),
so those arcs are not timed at FF by either the flow or the sign-off.
