.. ============================================================================
.. 047_vector_forward_trial.rst : trial layout of the FMA split and forward
.. ============================================================================

Run 047: trial layout of the FMA split and the vector forward
=============================================================

1 Run
-----

The release 1.6 RTL of commit ``11ae868`` takes the tree's last carry-save
level and the product offset removal into one stage (multiply 2), takes the
addend in the align stage without a register, and forwards every lane's
vector write data register into the first multiply stage of every lane
(plan section 17). It was built through the whole flow of release 1.5
(layout scripts of commit ``c197966``, the chains still stitched before the
clock tree) and judged by the sign-off's timing group at both periods::

    make final
    signoff run -j 4 signoff/nsv.toml --only timing --out build/signoff/trial_nsv
    signoff run -j 4 signoff/nsv1050.toml --only timing --out build/signoff/trial_nsv1050

Both runs pass every timing item (``SIGNOFF PARTIAL``, 8 passed). The FMA
synthesized alone has no wire between lanes, so the split is judged here,
on the whole block, with the forward as its own path class.

2 Stage slack
-------------

The table gives the worst setup slack at SS in the functional mode of each
lane stage, by the register that ends the path, from the sign-off's
endpoint table (``timing/func/SS/sta.tsv``). Release 1.5's figures at
952.3 ps are those of run 041.

.. table:: Worst setup slack by lane stage

   ==================================  ==============  ==============  ==============
   Stage (end register)                Run 041,        Run 047,        Run 047,
                                       952.3 ps        952.3 ps        1041.6 ps
   ==================================  ==============  ==============  ==============
   Forward into multiply 1             none            +58.4 ps        +147.7 ps
   Multiply 1, own operands            +41.0 ps        +81.9 ps        +171.2 ps
   Multiply 2 (tree end, offset)       not listed      +380.9 ps       +470.2 ps
   Align (addend from the lane)        +51.1 ps        +55.5 ps        +144.8 ps
   Add 1                               +36.1 ps        +36.5 ps        +125.8 ps
   Add 2                               not listed      +76.5 ps        +165.8 ps
   Normalize                           not listed      +186.6 ps       +275.9 ps
   Round and write data                not listed      +118.7 ps       +208.0 ps
   Operand registers (vector read)     +62.9 ps        +66.6 ps        +155.9 ps
   Reciprocal loop                     +27.6 ps        +36.1 ps        +125.4 ps
   ==================================  ==============  ==============  ==============

The worst forward path runs from lane 1's write data register to lane 0's
multiply 1 sum register::

    58.384 u_lane0.u_fma.multiply1_sum[23]$_DFF_P_/D u_lane1.u_fma.write_data[16]$_DFF_P_/QN

With the tree's last level moved out, multiply 1 gains about 41 ps, which
pays for the forward's select level and its wire between lanes with
+58.4 ps left at 952.3 ps. Multiply 2 holds two carry-save levels and keeps
+380.9 ps, so no other split was tried. The align stage takes the addend
mux from the lane's registers and keeps +55.5 ps.

The worst paths of the block stay the reciprocal loop and FMA add 1
(+36.1 and +36.5 ps at 952.3 ps), both above the goal of +30 ps, so the
1.05 GHz level is taken on to sign-off on the same layout. No shorter
accumulate distance or reciprocal latency was taken: add 1 and the
reciprocal loop have no room for another stage's work.

3 Hold
------

Hold at FF was +7.5 ps in both modes, on the scan input of chain 12::

    7.536 u_event.island[10][3]$_DFFE_PP_/SI scan_in[12]

It is below the goal of +10 ps. The chains are ordered again after the
clock tree since run 050, and the whole run of release 1.6 reads hold
again.

4 Cells
-------

Synthesis gave 97,190 cells, against 96,523 for release 1.5's RTL in the
same flow, within the goal of 99,500.
