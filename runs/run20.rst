===================================================
Run 20: link_rx pins below the SRAMs, route repair
===================================================

Run 20 took the RTL frozen at commit ``b6e407d`` through the flow of
commit ``c0f7189`` to global routing. It is run 19 with two changes:

- The ``link_rx`` pins stay in the north half of the west edge but 4 um
  below the receive buffer's SRAMs (y = 95.1 to 149.9 um; run 19 ran
  them up to the die's top). Run 19 left 1,508 of its 1,801 global-route
  overflow in the north-west corner, 1,013 of it over the west-most SRAM,
  on the wires of the port registers beside it, which only M6 could carry
  east.
- Global routing repairs slew, capacitance, setup and hold on route
  parasitics (``SKIP_INCREMENTAL_REPAIR`` = 0). Run 19's worst path at
  global route (-487.0 ps) started at a snoop-tracker register that drove
  74.5 fF at a 334 ps slew, a net sized at placement and routed longer. A
  trial of that repair on run 19's database, in a session of its own,
  took the worst slack to -75.9 ps and hold to +5.0 ps in 63 minutes.

All figures are estimates at the slow corner unless a corner is named.

1. Placement and tree stage
===========================

.. code-block:: text

   make report-timing (func, SS, 3_3_place_gp)
   worst slack max -164.13
   tns max -17281.93
   scan_out[14] (output)                                             -164.13
   req_tracker.u_tracker.g_bank[1].cand_row_q[3]$_DFFE_PP_/D        -154.39

   tree stage: -205.3 ps before repair, -88.0 ps after setup repair
   (661 endpoints left), 7,759 hold buffers, then -265.3 ps and hold
   +3.9 ps after legalization

.. image:: run20_placed.png

2. Global routing
=================

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1147107   801454     69.87%       3 /  0 /   147
   M3       1673274  1173191     70.11%       0 /  4 /    15
   M4       1568691  1147213     73.13%       4 /  0 /   291
   M5       1372112   777086     56.63%       1 /  4 /    48
   M6       1252143   814425     65.04%       4 /  0 /   302
   M7        895634   180439     20.15%       0 /  1 /     9
   Total    7908961  4893808     61.88%      12 /  9 /   812
   [INFO GRT-0018] Total wirelength: 3341223 um

The overflow fell from 1,801 to 812. Its congestion report (the last
pass, 1,065 gcell overflows) puts 564 in the north-west corner (x below
20 um, y above 140 um), still on ``link_rx.write_flit`` and
``link_rx_flit`` nets: the placer filled the strip's pocket beside the
west-most SRAM, and the receive buffer's write data runs from the port
registers up into the SRAM channels. 278 lie west of the south tracker
pair (x = 40 to 80 um, y below 60 um). Run 22 keeps the pocket empty.

Repair on route parasitics:

.. code-block:: text

   repair_design: 330 slew and 1 capacitance violations, 500 buffers in
   330 nets, 80 cells resized (760 s)
   repair_timing, setup: 2,060 endpoints; final -61.4 ps at
   sequencer.g_queue[0].used_q[1], 417 buffers removed, 1,359 cells
   resized, 84 buffers inserted
   repair_timing, hold: 1,979 endpoints, worst -98.5 ps (scan inputs)
   repair_timing, hold: 1,979 endpoints, worst -98.5 ps at first; final
   -60.0 ps at a scan input (RSZ-0064: not all repaired), 2 hours 10
   minutes of the stage's 3 hours 24 minutes

.. code-block:: text

   make report-timing (func, SS and FF, 5_1_grt, route parasitics)
   worst slack max -228.86
   tns max -32162.23
   worst slack min -59.84
   link_rx.write_flit[128]$_DFF_P_/D                                  -228.86
   link_rx.write_flit[65]$_DFF_P_/D                                   -212.62
   req_tracker.u_tracker.g_bank[2].access_onehot_q[109]$_DFF_P_/SI    -59.84 (hold, FF)

The setup repair ended at -61.4 ps in the flow's own constraints, but in
``func`` mode the worst paths are ``link_rx`` inputs to their port
registers behind nine or ten buffers, eight or nine of them hold
buffers, which the stage's legalization had spread along the west strip:

.. code-block:: text

   input external delay (reference at 613.1 ps)                 1225.1
   link_rx_flit[128] (in)                                       1239.3
   hold55582 ... hold52797 (9 BUFx2) and input304               1673.4
   link_rx.write_flit[128]$_DFF_P_/D                             1676.5
   clock at the register                              565.2     1478.2
   slack                                                         -228.9

The tree stage's hold repair put them there. Timed on run 21's tree
before its repair (the same placement, ``4_1_cts_tree.odb`` with the
stage's constraints), ``link_rx.write_flit[150]`` misses hold by 80.1 ps
at SS and 55.3 ps at FF with only its input buffer: the budgets' minimum
input delay of 0 counts from the reference register's early arrival
(487.1 ps at SS), and the port register's late arrival is 576.3 ps, since
the early and late derates apply to the branches that the two do not
share. A BUFx2 beside its register gives about 20 ps of hold delay at SS
and 10 ps at FF, so the repair needs six or seven of them. Legalized
apart along the crowded strip, each then drives up to 16.5 fF of wire
and costs 26 to 74 ps of setup at SS (the path above). After the repair the same path has
159.1 ps of hold slack at FF and 288.0 ps at SS. Delay cells of larger
delay (the HB cells, barred with the other ``*xp*`` cells) and hold
buffers kept beside their registers are the changes this asks for.

Past the ``link_rx`` inputs, the misses spread over many groups. The
worst endpoint of each group, from the 3,000 worst endpoints (an
analysis session on this database, ``func`` mode, route parasitics):

.. code-block:: text

   slack (ps)  endpoints  group
     -228.9      242      link_rx.write_flit[*]
     -144.4       11      req_tracker.u_tracker.g_bank[*].unsent_count_q[*]
     -138.2        4      sequencer.g_queue[*].used_q[*]
     -136.0       17      mesh_rx.queue[*].slot[*].gate.icg (enable)
     -125.6        4      sequencer.g_queue[*].tail_q[*]
     -105.2        3      link_tx.credit_in[*]
     -102.3       15      req_tracker.u_tracker.g_bank[*].g_group[*].u_group_gate.icg (enable)
      -95.3        5      sequencer.g_queue[*].valid_q[*]
      -93.6        3      req_tracker.u_tracker.g_bank[*].commit_gen_q[*]
      -89.1        1      mesh_tx.healthy_gate.icg (enable)
      -84.5       12      sequencer.ras_done[*]
      -54.5       97      req_tracker.u_tracker.g_bank[*].g_group[*].g_gen[*].gen_q[*]
      -53.9        2      req_tracker.u_tracker.g_bank[*].u_row_gate.icg (enable)
      -38.9       57      req_tracker.u_tracker.g_bank[*].access_onehot_q[*]

The 41 worst groups hold 686 endpoints. The clock gates' enables miss
because each gate is clocked some 200 ps before its registers (403.3
against 625.2 ps on run 19's global route).

The worst hold path is a scan hop inside one request-tracker bank, from
a state register clocked at 301.2 ps at FF to ``access_onehot_q[109]``
at 428.6 ps, behind the bank's row clock gate, whose 256 registers hang
on a deeper branch than the rest.

3. Detailed routing
===================

Detailed routing was started on this database (12 threads, at most 20
passes) and stopped at the start of its fourth pass, so that the
session's results could land within its time; no routed database was
kept. It was started again from the same database in the next session,
with the same settings, and repeated the first three passes exactly.
Its passes against run 11's (the last run routed in detail, 40 overflow
at global route, 48.8% starting utilization):

.. code-block:: text

   pass   run 20 violations   time       run 11 violations   time
   0      247,613             23.1 min   150,447             20.3 min
   1      123,163             26.3 min    45,807             20.3 min
   2      127,795             27.2 min    41,883             19.1 min
   3       36,950             20.9 min     3,529             10.0 min
   4       21,154             11.4 min       394              2.3 min
   5       15,344              8.7 min        82              0.6 min
   6       12,041              7.8 min        26              0.9 min
   7       10,294              6.3 min         8              0.4 min
   8        8,873              7.5 min         8              0.2 min
   9        8,053              9.9 min         0              1.2 min
   10       6,492             13.3 min
   11       5,645             14.9 min
   12       5,243             25.4 min
   13       5,045             28.9 min

   pin access 6.5 min; peak memory 35.1 GB (second start)

The second start shared the machine with run 23's and run 24's tree
stages and run 23's global routing (4 threads, then one) for its first
hours, and with a CI run during passes 12 and 13. Run 11 was clean after ten
passes; run 20 still had 5,045 violations after fourteen, falling by 4 to 14%
a pass, with the passes growing longer. Overflow and density both
count against it (812 overflow against 40, and the outline at 53%
starting utilization against 48.8%); which counts more was not
separated.

After pass 13 the violations lay mostly on M2 to M4 (by type: end-of-line
keep-out 1,952, corner spacing 902, shorts 918, end-of-line 464, metal
spacing 457, cut spacing 173, recheck 179), with 2.94 m of wire. The run
was stopped during pass 14 (4,930 violations at 70% of it), 4 hours 28
minutes after its start, so that run 23's global-route database, with half
the overflow, could begin its own detailed routing; no routed database of
run 20 was kept.
