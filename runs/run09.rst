==============================================
Run 09: clock stage with grouped chains
==============================================

Run 09 took the RTL of commit ``327a327`` (run 08's netlist, 146,630
cells) through synthesis, the larger outline of run 07, placement and the
clock-tree stage with its repairs, and into routing. The flow ran on eight
threads, routing on twelve.

1. Changes
==========

- Scan chains keep the flops of one clock gate together
  (``flow/chains.tcl``), so that few shift paths cross between branches of
  the clock tree.
- The scan hops get hold cells in batches before hold repair
  (``flow/scan_hold.tcl``): one HB4xp67 for about 28 ps of miss, placed
  midway between the two flops.
- Setup repair after the tree stops at 200 iterations, and the hold margin
  is 5 ps on top of the SDC's 8 ps of hold uncertainty.
- The placement density target is 0.62 again (run 07).

A trial of the same clock stage on run 08's placement (the smaller outline
and chains stitched by location alone) repaired setup to +0.3 ps, but
14,662 SI pins were short of hold, and after 26,631 BUFx2 stacked on their
flops the detailed placer could not legalize a dense region of the snoop
tracker (``DPL-0036``). That led to the delay cells and their placement.

A first placement of this run's netlist was spoiled by a stopped run that
still wrote into the same folder, and is not counted.

2. Placement
============

.. table:: Global placement, functional mode, slow corner, ideal clocks

   ==============================  ==============  ==============  ==============
   Figure                          Run 07          Run 08          Run 09
   ==============================  ==============  ==============  ==============
   cells after synthesis           141,158         146,630         146,630
   die (um)                        309.9 x 195.2   301.1 x 189.8   313.3 x 197.4
   cells after placement           157,253         152,599         154,579
   utilization after placement     51.5%           54.1%           50.3%
   worst setup slack               -198.2 ps       -6.9 ps         -21.3 ps
   total negative slack            -103.7 ns       -0.3 ns         -0.8 ns
   SLVT share                      6.1%            7.3%            7.2%
   ==============================  ==============  ==============  ==============

.. code-block:: text

   worst slack max -21.26
   tns max -838.38
   worst slack min -10.20
   req_tracker.u_tracker.g_bank[3].offset_below_q[8]$_DFFE_PN_/D   884.09  905.35  -21.26 (VIOLATED)
   req_tracker.u_tracker.g_bank[3].cand_onehot_q[192]$_DFFE_PN_/D  884.07  903.90  -19.83 (VIOLATED)

3. Clock trees and repair
=========================

The stage's own lines, with placement parasitics:

.. code-block:: text

   clock balance round 1: 667 branches, target 530.9 ps, branch means 415.9 to 599.0 ps
   clock balance round 3: 667 branches, target 530.9 ps, branch means 507.4 to 599.0 ps
   worst slack max -174.3
   worst slack min -96.0
   scan hold round 1: 545 SI pins under 5.0 ps (worst -86.1 ps), 598 buffers inserted
   scan hold round 2: 0 SI pins under 5.0 ps (worst 0.0 ps), 0 buffers inserted
   [INFO RSZ-0046] Found 5600 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8469 hold buffers.
   worst slack max -33.8
   worst slack min 4.1

With the chains grouped, 545 SI pins were short of hold instead of 14,662.
The 5,600 other hold misses are at data pins, most of them in the mesh
receive queues, and took 8,469 buffers; the stage took 14 minutes.

``make check-layout`` on the stage's database:

.. code-block:: text

   check_layout: 174780 standard cells, 7.1% SLVT by count
   check_layout: utilization 0.543 (cells 27505.0, taps 218.6, macros 4654.8 over core 59639.7 um2)
       clock    corner     pins      min     mean      max     skew
       clk      slow      34226    472.4    550.1    650.3    298.3
       clk      fast      34226    316.5    356.5    454.4    187.0
       reg_clk  slow         87    200.6    231.1    243.0    120.1
       reg_clk  fast         87    113.4    148.6    160.9     79.4
   FAIL 292 of 6246 clk port registers at slow lie over 30 ps from their mean 554.1 ps (worst mesh_tx.held[0]$_SDFF_PN0_/CLK +60.0 ps)
   FAIL 8 of 6246 clk port registers at fast lie over 30 ps from their mean 359.1 ps (worst link_tx.o4_flit[184]$_DFF_P_/CLK +35.2 ps)
   FAIL worst clock-pin slew at typical 278.6 ps, over 60 ps

The port registers outside 30 ps fell from 2,236 (run 04) to 292. The
slew misses are at leaf buffers behind ``ICGx1`` gates, as in run 04.

.. image:: run09_cts.png

4. Global routing
=================

With the reserves of run 07, global routing brought the overflow down in
its extra passes (reports every fifth pass) and then stalled beside the
receive buffer's north-west pairs, near x = 65 to 70 um and y = 160 to
181 um, where the backs of the two pairs stand 3 um apart:

.. code-block:: text

   pass        5     10     15     20     25
   overflow  932     70     17     23     68

After thirty passes the router took the double-spacing rule off a clock
net (``GRT-0273``) and began another thirty, so the run was stopped. The
flow now runs ten passes with ``-allow_congestion`` and leaves the rest to
the detailed router. The next floorplan should widen the gap between the
receive buffer's pairs.
