.. ===========================================================================
.. clones.rst : record of cloned registers
.. ===========================================================================

==========================================
Logone-NSV Solver Engine: Clone Record
==========================================

1. Clones in the RTL
====================

A register is cloned where one copy would drive more than 24 loads or where
its loads lie on both halves of a word whose select is on the critical read
path. Every clone is written in the RTL with its own name and a keep
attribute, so that synthesis does not join the copies. The clones of each
lane (instances u_lane0 to u_lane2) are listed below.

.. table:: Clones of each lane

   ==============================================  ======  ===============================================
   Registers (in each lane)                        Copies  Reason
   ==============================================  ======  ===============================================
   ``u_fma.multiplicand_low_rows``,                2       A Booth multiplicand bit feeds 26 selectors;
   ``u_fma.multiplicand_high_rows``                        each copy serves rows 0 to 6 or 7 to 12
   ``read_select_a_low``, ``read_select_a_high``   2       Operand A select, one copy for each half word
   ``read_select_b_low``, ``read_select_b_high``   2       Operand B select, one copy for each half word
   ``read_line_low``, ``read_line_high``           2       Own-factor line select, one for each half word
   ``read_partial_low``, ``read_partial_high``     2       Partial-sum read select, one for each half word
   ``read_source_low``, ``read_source_high``       2       Partial-sum source select, one for each half word
   ``line_forward_low``, ``line_forward_high``     2       Factor forward select, one for each half word
   ``addend_select_low``, ``addend_select_high``   2       Stage-5 addend select, one for each half word
   ==============================================  ======  ===============================================

2. Broadcast registers
======================

The schedule word is held in the sequencer's issue register and captured
again by the entry register of each lane, so each lane's slot fields are a
clone of the central word, one stage later. The reciprocal's result register
drives every lane directly. The placed slack that would call for further
clones is taken from each placement run. At the placement of run 004 (four
lanes) and of the three-lane placement, no datapath register drove more
than 21 loads after repair (``scripts/check_fanout.py``), so no clone was
added from placed timing.
