==========================================
Run 01: first full synthesis and placement
==========================================

Run 01 took the complete RTL with ``RANGES`` = 32 through synthesis,
floorplan and global placement at 941 ps (``make place``, four threads).
It set the range count and showed the worst paths of the design.

1. Results
==========

The synthesis and placement reports give these figures.

.. table:: Run 01 figures

   ==============================  =====================================
   Figure                          Value
   ==============================  =====================================
   cells after synthesis           170,427
   flops after synthesis           32,399 (9,448 um2, 34% of cell area)
   area after synthesis            27,414 um2, macros included
   die                             306.3 x 193.1 um (1.59:1)
   cells after placement           176,790
   utilization after placement     54.6%
   worst setup slack, SS           -407.3 ps
   total negative slack, SS        -4,738 ns
   worst setup slack, FF           -47.6 ps
   worst hold slack, SS / FF       +11.4 / -8.5 ps
   SLVT share                      9.4%
   run time                        synthesis about 41 min, global
                                   placement 60 min
   ==============================  =====================================

The tool's own lines:

.. code-block:: text

   Chip area for module '\naseberry_liq': 27414.001600
     of which used for sequential elements: 9447.548400 (34.46%)
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 306.288 193.050 ) um
   [INFO RSZ-0038] Inserted 11020 buffers in 2088 nets.
   worst setup slack slow    -407.3 ps

.. image:: run01_placed.png

2. Diagnosis
============

The cell count is 3.4 times the plan's 50,000. The two trackers make up
about 100,000 cells: 13,824 state flops (busy, unsent, generation and owed
mask per entry), a state read per bank for the access and one for the
allocation candidate, and a two-source write into every state bit. The
owed masks of the design review's case R9 account for 8,192 of the flops.

The worst path runs inside the request tracker's commit at I4:

.. code-block:: text

   Startpoint: req_tracker.u_tracker.access_row_q[3]$_DFF_P_
   Endpoint: req_tracker.u_tracker.g_bank[0].g_group[15].g_owed[2].owed_q[11]$_DFF_P_
     3   23.4  297.4  126.6  387.9 ^ _190893_/Y (NAND2x1_ASAP7_75t_L)
    32   46.6  109.7   51.6 1249.6 ^ place34449/Y (BUFx6f_ASAP7_75t_L)
                             1296.2   data arrival time
                            -407.3   slack (VIOLATED)

The row decode, the state read across 256 entries, the outcome and the
broadcast of the new state back to 256 entries fit 890 ps unplaced, but
not once the bank's state is spread over the placed area.

3. Fix that followed
====================

``RANGES`` was set to 16, the smallest value the specification allows,
because the design is far above the planned size. That removes about
7,000 cells. The tracker commit needs a structural change: register the
outcome at the end of I4 and write the state flops one cycle later, with
a bypass for an access to the same entry in the next cycle, and keep the
owed masks in per-entry clock-gated groups so that no state bit needs a
hold multiplexer. An attempt at the second part cut about 23,000 cells in
unit synthesis but left 128- to 256-load nets that failed timing before
placement, so it was not taken into the RTL. Both remain open.
