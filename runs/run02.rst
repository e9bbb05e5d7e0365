==========================================
Run 02: synthesis at RANGES = 16
==========================================

Run 02 synthesized the RTL of commit ``37c1392`` with ``RANGES`` = 16 and
was stopped in global placement, so that the placement time went to the
tracker change of run 03 instead. Its first attempt stopped at the start
of global placement because the scan-enable tree script named by
``regions.tcl`` was missing from the tree.

1. Results
==========

The synthesis report gives these figures, against run 01.

.. table:: Run 02 against run 01

   =========================  ===============  ===============
   Figure                     Run 01 (32)      Run 02 (16)
   =========================  ===============  ===============
   cells                      170,427          148,135
   flops                      32,399           31,227
   area with macros (um2)     27,414           25,296
   =========================  ===============  ===============

The tool's own lines:

.. code-block:: text

      148135 2.53E+04 cells
       31227 9.11E+03   DFFHQNx1_ASAP7_75t_L
     Chip area for module '\naseberry_liq': 25295.527600
   Error: global_place.tcl, 5 couldn't read file "/work/main/flow/scan_enable.tcl": no such file or directory

2. Diagnosis and fix
====================

Halving the range count removed 22,292 cells, more than the 300 cells per
range of the first estimate, because each range's two comparators and
its share of the select tree map to about 1,400 cells. The design is
still three times the planned size and sits just under the 150,000-cell
bar of the size check. The scan-enable tree script was restored, and the
tracker commit change of run 03 was taken before spending an hour on
placement.
