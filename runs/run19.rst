===========================================
Run 19: the band between the tracker pairs
===========================================

Run 19 took the RTL frozen at commit ``b6e407d`` through the flow of
commit ``13b52ea`` to global routing. It is run 17 with one change: the
band between the request tracker's pairs, 10 um wider than them on each
side (x = 117.8 to 183.3 um, y = 44.2 to 145.6 um), is held to 70% of its
sites during global placement by a partial blockage, which ``place.tcl``
removes afterwards. Run 17 had left 12,815 global-route overflow, all
horizontal, in the x range of the tracker's pairs, and its placement held
3,207 um2 of cells in that band, 578 um2 of them the snoop tracker's and
559 um2 the request tracker's. All figures are estimates.

1. Placement and tree stage
===========================

The band held 8 to 58% of its 10 um bins after global placement, and the
displaced logic went east of it (84 to 97% at x = 220 to 250 um, y = 50
to 100 um).

.. code-block:: text

   make report-timing (func, SS, 3_3_place_gp)
   worst slack max -168.84
   tns max -120820.50
   req_tracker.u_tracker.g_bank[0].cand_row_q[3]$_DFFE_PP_/D              -152.82 (VIOLATED)
   req_tracker.u_tracker.g_bank[3].g_group[1].g_gen[1].gen_q[14]$_DFF_P_/D -149.19 (VIOLATED)

   tree stage: worst slack max -167.5 after repair, worst slack min 4.1, 7,202 hold buffers

.. image:: run19_placed.png

2. Global routing
=================

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1147568   814033     70.94%       3 /  0 /   391
   M3       1673274  1196476     71.51%       0 /  2 /     9
   M4       1568691  1163226     74.15%       3 /  0 /   817
   M5       1372112   809512     59.00%       1 /  2 /    14
   M6       1252143   830890     66.36%       3 /  0 /   561
   M7        895634   183251     20.46%       1 /  2 /     9
   Total    7909422  4997388     63.18%      11 /  6 /  1801
   [INFO GRT-0018] Total wirelength: 3407153 um

The tracker's column is clear. Of the 1,801 overflow left, 1,508 lie in
the north-west corner (x = 0 to 40 um, y = 140 to 190 um), 1,013 of them
in gcells of capacity 8, that is over receive-buffer slice 0 (x = 14.1 to
22.5 um) where only M6 runs east-west. Their nets are ``link_rx_flit``
and ``link_rx.write_flit``: the slice stands against the west strip, so
the input pins and port registers beside it (y = 154 to 188 um) can reach
the rest of the core only over it. Keeping the ``link_rx`` pins below the
slices, or a channel between the strip and slice 0, is the next change
there.

.. table:: Runs 17 and 19

   ==============================  ===========  ===========
   Figure                          Run 17       Run 19
   ==============================  ===========  ===========
   placement WNS (ps)              -168.8       -168.8
   placement TNS (ns)              -23.7        -120.8
   tree stage, after repair (ps)   -147.5       -167.5
   hold buffers                    7,584        7,202
   overflow                        12,815       1,801
   wirelength (um)                 3,477,672    3,407,153
   global-route WNS (ps)           -316.1       -487.0
   global-route TNS (ns)           -507.6       -298.6
   global-route hold (ps)          -121.0       -68.2
   ==============================  ===========  ===========

With global-route parasitics the worst path starts at a snoop-tracker
candidate register whose output drives 74.5 fF at a 334 ps slew, so that
the next buffer takes 550 ps. The net was sized at placement, and its
route is longer than placement estimated:

.. code-block:: text

   snp_tracker.u_tracker.g_bank[1].cand_onehot_q[57]/QN   74.5 fF   334.0   136.7    795.0
   place44652/Y (BUFx10_ASAP7_75t_L)                      10.8 fF    67.1   550.2   1345.2
   snp_tracker.u_tracker.g_bank[1].commit_gen_q[1]/D                                1916.8   -487.0

The flow skips repair at global routing (``SKIP_INCREMENTAL_REPAIR``),
so neither this slew nor the hold paths were repaired on route
parasitics. With overflow near its end, that repair is the next step,
together with the north-west corner.

3. Not done
===========

Detailed routing, slew and capacitance counts, the clock report and the
drop analysis were not run on this placement.
