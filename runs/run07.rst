==============================================
Run 07: room for routing and a balanced tree
==============================================

Run 07 placed the RTL of commit ``90bede7`` (run 05's netlist, 141,158
cells) on a larger outline and took it into the clock-tree stage, to find
what stands between placement and global routing. It was stopped in hold
repair, so it wrote no clock-tree database after repair and was not routed.
The flow ran on eight threads.

1. Global routing of run 05
===========================

Global routing of run 05's placement, with the stage's layer settings
(0.5 on M2, 0.3 on M3, 0.25 above) and two extra passes, showed that only
the horizontal layers ran out:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841954        677925           80.52%             7 /  0 / 38647
   M3             1631190        993343           60.90%             1 /  5 / 81
   M4             1359732       1104630           81.24%             7 /  0 / 43576
   M5             1358298        655067           48.23%             1 /  4 / 56
   M6              969536        759461           78.33%             5 /  0 / 16433
   M7              908174        137070           15.09%             1 /  3 / 36
   Total          7068884       4327496           61.22%            22 / 12 / 98829

The overflow lay in two areas: the logic south-west of the receive buffer
(x 40 to 100 um, y 0 to 120 um) and a column over the east macro of each
request-tracker pair (x 160 to 180 um).

2. Changes
==========

- The outline is sized for 53% of the synthesized area plus 10%, which
  placement buffers, the trees and repair had added in runs 04 and 05:
  core 305.5 x 190.9 um, 51.5% after placement.
- The placement density target was lowered from 0.62 to 0.58.
- Global routing keeps a reserve of 0.3 on M2 and 0.1 on M4 and M6.
- After the tree, early clk branches get buffers ahead of their clock
  gate or leaf buffer, up to the arrival that 85% of the registers reach
  (``flow/balance.tcl``).

3. Results
==========

.. table:: Placement and global routing before the tree

   ==================================  ==============  ==============  ==============
   Figure                              Run 05          Run 07          Run 07, 0.62
   ==================================  ==============  ==============  ==============
   die (um)                            297.8 x 187.7   309.9 x 195.2   309.9 x 195.2
   placement density target            0.62            0.58            0.62
   utilization after placement         55.9%           51.5%           51.8%
   worst setup slack (func, SS)        -132.2 ps       -198.2 ps       -145.1 ps
   total negative slack                -81.9 ns        -103.7 ns       -70.9 ns
   overflow, reserve 0.5/0.25          98,829
   overflow, reserve 0.4/0.2                           27,024
   overflow, reserve 0.3/0.1                           1,334           2,277
   ==================================  ==============  ==============  ==============

The lower density target cost 53 ps of worst slack for 943 less overflow,
both of which the extra passes of global routing can be expected to
clear, so later runs go back to 0.62. The worst paths stayed in the
request tracker's candidate search.

.. image:: run07_placed.png

The branch balancing on run 07's tree, as the stage printed it:

.. code-block:: text

   clock balance round 1: 639 branches, target 537.9 ps, branch means 432.2 to 595.9 ps
   clock balance round 1: 550 buffers inserted
   clock balance round 2: 639 branches, target 537.9 ps, branch means 508.8 to 595.9 ps
   clock balance round 2: 89 buffers inserted
   clock balance round 3: 639 branches, target 537.9 ps, branch means 514.6 to 606.0 ps
   clock balance round 3: 4 buffers inserted

Hanging the late clock gates a level higher on the tree was tried first,
on run 04's tree, and moved the latest branch from 610 to 656 ps, because
the upper nets then drove more load; it was dropped.

With the tree, setup slack at placement parasitics went from -239.7 ps
to -96.3 ps in about 400 iterations of repair (40 minutes). Hold repair
then found 28,967 endpoints short of the 15 ps margin, worst -102 ps,
nearly all of them scan inputs (SI) of shift paths between branches. It
took one endpoint an iteration, slowed to about 35 iterations a minute,
and was stopped after 1,130 iterations.

4. What follows
===============

- Scan chains keep the flops of one clock gate together, so that few
  shift paths cross between branches (``flow/chains.tcl``).
- The scan hops get their hold buffers in batches, each SI pin in
  proportion to its miss, before hold repair takes the rest. On run 07's
  tree database this took three minutes: 15,799 SI pins were under 5 ps,
  and 29,353 buffers went in.
- The hold margin of the flow is 5 ps on top of the 8 ps of hold
  uncertainty in the SDC, and setup repair after the tree stops at 200
  iterations.
