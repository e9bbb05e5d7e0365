==================================================
Run 22: the strip's pocket kept empty, SRAM clocks
==================================================

Run 22 took the RTL frozen at commit ``b6e407d`` through the flow of
commit ``e254ab7`` to global routing, and was stopped during the
global-route repair. It is run 20 with two changes:

- The pocket of the west strip beside the receive buffer's west-most SRAM
  (x = 2.2 to 14.1 um, y = 154.0 to 187.7 um) gets a soft blockage of
  full density, which keeps the placer out, like the SRAM channels'. Run
  20 had 564 of the 1,065 gcell overflows of its congestion report
  there. A hard blockage was
  tried first: it holds the rows' end cells, and the placement check
  failed (DPL-0004, 250 end cells).
- The SRAM clock feeds climb the ungated tree to the registers' mean
  arrival (Run 21: SRAM clocks at the mean arrival).

All figures are estimates at the slow corner.

1. Placement and tree stage
===========================

.. code-block:: text

   make report-timing (func, SS, 3_3_place_gp)
   worst slack max -167.78
   tns max -62936.00
   scan_out[14] (output)                                             -167.78
   req_tracker.u_tracker.g_bank[0].commit_gen_q[0]$_DFF_P_/D        -119.25

   sram clock round 1: target 591.3 ps, offsets -3.2 to 23.3 ps, 6 near buffers climbed
   sram clock round 2: target 591.3 ps, offsets -17.4 to 8.8 ps, 0 near buffers climbed

   tree stage: -291.1 ps before repair, -100.8 ps after setup repair
   (1,011 endpoints left, at a request-tracker row clock gate's enable),
   593 scan-hop and 2,506 other hold buffers, then -186.3 ps and hold
   +3.3 ps after legalization

.. image:: run22_placed.png

The pocket stays empty (the black corner at the top left). The hold
buffers fell from run 20's 7,759 to 2,506 with the same hold margin.

2. Global routing
=================

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1147036   823587     71.80%       3 /  1 /   369
   M3       1673274  1196006     71.48%       1 /  1 /     5
   M4       1568691  1180436     75.25%       3 /  0 /   596
   M5       1372112   820327     59.79%       1 /  1 /    12
   M6       1252143   855910     68.36%       5 /  0 /   538
   M7        895634   202514     22.61%       0 /  1 /     1
   Total    7908890  5078780     64.22%      13 /  4 /  1521
   [INFO GRT-0018] Total wirelength: 3466469 um

The north-west corner is clear (no overflow west of x = 20 um), but the
total rose from 812 to 1,521: the placement moved, and the overflow now
lies east of the request tracker's pairs (x = 160 to 180 um, 584 of the
report's 1,416 gcell overflows, 209 of them at y = 140 to 160 um, below
the north pair) and west of the snoop pair (x = 200 to 220 um, 350). The nets
there are the request tracker's (321 gcell entries) and the receive
buffer's read data (290), which crosses the die's north half eastward
and must pass under the north tracker pair, the only way across it other
than M6.

3. Stopped
==========

The global-route repair was stopped before it ended, so that run 20's
detailed routing had the machine: run 20's repair_timing had taken 2
hours 35 minutes, most of it in hold repair, and run 22's would not have
ended in the session. No database of run 22's global routing was kept.
