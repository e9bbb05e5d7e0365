================================================
Run 11: tree buffers centred, wider pin channels
================================================

Run 11 took the RTL of commit ``6776988`` through the flow of commit
``21c9be2``: synthesis, floorplan, placement, the clock-tree stage and
global routing. Its first detailed routing was stopped in its first
pass, because run 10's detailed router, beside it, needed 31 GB of the
machine's 47 and the two together left 1 GB free. The placement and tree
stages ran on six threads. The kept global-route database was then
routed in detail on 12 threads, with no violation left, and ``make
signoff`` at commit ``505f0a7`` wrote its GDS, ran the project's own
checks and the whole sign-off with ``--record`` (sections 6 and 7).

1. Changes
==========

- The receive buffer's pin channels are 14 um wide (10 before), and its
  two pairs stand 6 um back to back (3 before), where run 09's global
  routing kept its last overflow (``flow/macros.tcl``, ``flow/setup.tcl``).
- After the tree is built, each ``clkbuf_`` cell moves to the median of
  the pins on its nets (three passes), and a BUFx4 or BUFx8 whose net
  reaches a pin at over 50 ps at SS takes the next size
  (``flow/clock.tcl``). In run 09 a BUFx12 had driven 14 leaf buffers
  spread up to 70 um east of it.
- The tree's non-default rule comes off every net before global routing,
  and the global-route step allows the left-over congestion in its
  incremental pass too (``flow/route.tcl``); antenna repair is skipped,
  since the kit has no diode cell (``flow/config.mk``). Run 10 records
  why.

A trial of the tree options on run 09's placement, reading clock-pin slew
at typical with placement parasitics and M5 clock wires, came before the
change:

.. code-block:: text

   stock options                           pins over 60 ps 310, worst 334.1 ps
   clusters of 12 within 20 um, buffers
   every 30 um                             pins over 60 ps 242, worst 444.8 ps
   stock options, buffers centred          pins over 60 ps 237, worst 288.0 ps
   clusters of 12 within 20 um, centred    pins over 60 ps 222, worst 293.8 ps
   stock options, centred, resized         pins over 60 ps 223, worst 288.0 ps

The stock options with centring and resizing went into the flow. Smaller
clusters alone did not pay: the misses that stay are on nets that a BUFx12
or a clock gate drives, which the resizing leaves alone.

2. Placement
============

Synthesis gave the same 146,630 cells and 26,249 um2 as run 09's RTL.

.. code-block:: text

   worst slack max -92.65
   tns max -3817.64
   worst slack min -10.10
   reg_port.read_hold[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  906.60  999.25  -92.65 (VIOLATED)
   req_tracker.u_tracker.g_bank[2].g_group[15].g_gen[0].gen_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  890.23  918.80  -28.57 (VIOLATED)

153,578 cells, 50.1% utilization, 7.3% SLVT. The worst path is the
register port's read path, bounded by the SDC's 941 ps ``set_max_delay``
from ``reg_clk`` to ``clk``: the address register's QN drives 20 fF with
265 ps of slew before the decode. Within ``clk`` the worst is -28.6 ps
(run 09: -21.3 ps). The placement is not within 5% of the period on the
read path; the tree stage's setup repair took it back (below).

3. Clock trees and repair
=========================

.. code-block:: text

   clock.tcl: pass 0 moved 4690 tree buffers
   clock.tcl: pass 1 moved 1516 tree buffers
   clock.tcl: pass 2 moved 239 tree buffers
   clock.tcl: slew round 0 resized 84 tree buffers
   clock balance round 1: 664 branches, target 482.5 ps, branch means 367.3 to 542.3 ps
   clock balance round 3: 664 branches, target 482.5 ps, branch means 460.4 to 542.3 ps
   worst slack max -161.3
   worst slack min -147.3
   scan hold round 1: 509 SI pins under 5.0 ps (worst -93.5 ps), 559 buffers inserted
   [INFO RSZ-0032] Inserted 8979 hold buffers.
   worst slack max -28.2
   worst slack min 4.7

The stage took 15 minutes. ``make check-layout`` on its database:

.. code-block:: text

   check_layout: 174121 standard cells, 7.2% SLVT by count
   check_layout: utilization 0.542 (cells 27418.8, taps 224.2, macros 4654.8 over core 59639.7 um2)
       clock    corner     pins      min     mean      max     skew
       clk      slow      34226    427.0    491.2    655.0    362.3
       clk      fast      34226    264.6    317.5    455.0    213.3
       reg_clk  slow         87    216.3    277.7    348.0    134.4
       reg_clk  fast         87    132.6    169.8    222.4     87.2
   FAIL 403 of 6246 clk port registers at slow lie over 30 ps from their mean 477.5 ps (worst mesh_tx.queue[2].count[1]$_SDFF_PN0_/CLK +117.0 ps)
   FAIL 127 of 6246 clk port registers at fast lie over 30 ps from their mean 305.6 ps (worst sequencer.g_circle[9].count_q[1]$_SDFF_PP0_/CLK +69.3 ps)
   FAIL worst clock-pin slew at typical 255.7 ps, over 60 ps

Against run 09, the mean insertion delay fell from 550.1 to 491.2 ps and
the worst clock-pin slew from 278.6 to 255.7 ps, but the port registers
spread more (403 outside 30 ps against 292; worst +117.0 against
+60.0 ps), since the latest branches (up to 655 ps) are not made earlier
and now stand further from a lower mean. The scan shift simulation passed
on this database's netlist (16 chains, 4,662 cycles), after the script
learned the SLVT clock gate that setup repair had placed twice.

.. image:: run11_cts.png

4. Global routing
=================

Pin access took 15 minutes and the ten passes 18 (six threads); the
non-default rule came off 453 nets.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1271447        846343           66.57%             2 /  0 /  3
   M3             1820326       1149539           63.15%             0 /  0 /  0
   M4             1707405       1158395           67.85%             1 /  0 / 26
   M5             1509379        625280           41.43%             0 /  0 /  0
   M6             1400873        749121           53.48%             1 /  0 / 11
   M7             1007295         68318            6.78%             0 /  0 /  0
   Total          8716725       4596996           52.74%             4 /  0 / 40
   [INFO GRT-0018] Total wirelength: 3108929 um

The total overflow of 40 is no lower than run 10's 38 on run 09's
floorplan, but it moved: the final congestion report lists 12 overflowing
places in 20 um squares at x = 60 to 100 um over the whole height (run 10:
19), and 3 of them beside the receive buffer (run 10: 8, at x = 60 to
80 um, y = 160 to 180 um). The column west of the centre, between the
receive buffer and the tracker's south pair, is where the horizontal
layers fill first.

5. Clock slew: what is left
===========================

A further trial on run 09's placement, after this run, listed the clock
pins still over 100 ps at typical once the tree buffers were centred and
resized. They fall into three kinds:

- clock-gate outputs: an ``ICGx1`` drives the root buffer of its branch
  (``link_tx.o4_gate``, ``reg_port.bundle_gate``, ``range_table``
  entries), 160 to 230 ps at the root buffer's input;
- far registers on a leaf: ``mesh_tx.i5_flit`` bits behind a BUFx12 on a
  two-pin leaf net still read 284 ps, so the wire, not the load, sets it;
- wide branch nets: a BUFx8 or BUFx12 driving 13 to 26 leaf buffers
  spread over tens of microns (``rx_buffer.out_clk``, ``link_tx.o5_clk``),
  140 to 180 ps.

Copying an overloaded BUFx12 and giving the copy half of the sinks brought
the pins over 60 ps from 223 to 153, but the copies load the net above
them, which for the first kind is the clock gate itself, so it made the
worst pins no better (283.8 ps). It did not go into the flow. The clock
gates need a larger size, and the far registers a buffer near them.

6. Detailed routing
===================

The detailed router ran from the kept global-route database
(``do-5_2_route``, 12 threads), with the settings of commit ``21c9be2``:

.. code-block:: text

   pass     0        1       2      3     4    5    6    7    8    9
   left  150,447  45,807  41,883  3,529  394   82   26    8    8    0
   [INFO DRT-0267] cpu time = 13:22:50, elapsed time = 01:15:18, memory = 28398.84 (MB), peak = 33095.56 (MB)

Pin access took 10 minutes and the ten passes 75, with a peak of 33.1 GB.
None of run 10's six violations came back.

7. Finish, own checks and the whole sign-off
============================================

``make signoff`` ran at commit ``505f0a7``, from a checkout of that commit
whose build folder held this run's databases. Its finish stage wrote the
fill, the extracted parasitics and the GDS; then came the project's own
checks and ``signoff run signoff/naseberry_liq.toml -j 8 --record``, the
whole sign-off in one run, in ``func`` and ``shift`` at SS, TT and FF.
This is a single flat level, so its own timing is the flat timing.

The project's own checks (``make -k own-checks``):

.. code-block:: text

   check_layout: parasitics extracted (.../6_final.spef)
   check_layout: 174121 standard cells, 7.2% SLVT by count
   check_layout: utilization 0.542 (cells 27418.8, taps 224.2, macros 4654.8 over core 59639.7 um2)
       clock    corner     pins      min     mean      max     skew
       clk      slow      34226    415.7    478.1    693.9    360.9
       clk      fast      34226    247.6    287.5    485.2    237.3
       reg_clk  slow         87    212.0    271.9    340.8    138.5
       reg_clk  fast         87    122.1    154.5    208.4     89.8
   FAIL 100 of 6246 clk port registers at slow lie over 30 ps from their mean 477.6 ps (worst mesh_tx.queue[2].count[1]$_SDFF_PN0_/CLK +105.5 ps)
   FAIL 55 of 6246 clk port registers at fast lie over 30 ps from their mean 284.8 ps (worst ...gen_q[6]$_DFF_P_/CLK +81.7 ps)
   FAIL worst clock-pin slew at typical 360.2 ps, over 60 ps   (clkbuf_leaf_0_mesh_rx.out_clk/A)
   check-layout-negative: a 5 ps clock-path limit fails, as it must
   check_gds: PASS; check-gds-negative: one M8 shape fails, as it must
   SCAN PASS: 16 chains, 4662 cycles
   scan-shift-negative: chain 7 broken at mesh_rx.out_flit[34], and chain 7 alone fails
   XCHECK PASS 330 cycles; the negative case fails, as it must

The sign-off run, in the tool's own lines (items cut to their figures):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed; note: compared only with scan_en = 0
   PASS  crossings    5 of 5 items passed
   PASS  mutants      2 of 2 items passed; one survivor (ready_taken, as before)
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed; note: asap7 has no LVS deck: metal and vias traced to the cells' pins
   OPEN  electrical   1 of 13 items passed
     fail slew/func/SS: 1966 pins over; worst _167728_/B2 0.7058 ns (at most 0.32)
     fail capacitance/func/SS: 3 pins over; worst _204037_/Y 30.59 fF (at most 23.04)
     (TT: 765 slew pins; FF: 691; shift mode the same)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        28 of 36 items passed
     fail setup/func/SS: -0.39784 ns, req_tracker.u_tracker.g_bank[2].cand_onehot_q[191]$_DFFE_PN_/QN to
          req_tracker.u_tracker.g_bank[2].cand_row_q[5]$_DFFE_PN_/D; 5504 of 69578 endpoints miss, by 396.4 ns in all
     fail setup/func/TT: -0.11756 ns; 96 of 69578 endpoints miss
     fail hold/func/SS: -0.063958 ns, snp_tracker...owed_q[13]$_DFF_P_/QN to rx_buffer.out_flit[233]$_DFF_P_/SI; 335 endpoints
     fail hold/func/TT: -0.071614 ns, link_tx.o4_flit[30]$_DFF_P_/QN to link_tx.o5_flit[30]$_DFF_P_/D; 419 endpoints
     fail hold/func/FF: -0.089721 ns, the same path; 938 of 69574 endpoints miss, by 10.56 ns in all
     (shift mode: the same hold figures; no setup miss)
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed; note: the deck ran on 128 of the die's 640 windows
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       11 of 16 items passed
     fail port_skew/func/SS/clk: 0.1014 ns (at most 0.04705), mesh_tx.queue[2].count[1]$_SDFF_PN0_/CLK; 57 of 6260 port registers over
     fail port_skew/func/TT/clk: 0.078989 ns; 12 over.  fail port_skew/func/FF/clk: 0.075706 ns; 2 over
     fail slew/func/TT: 299.15 ps (at most 60), link_tx.o2_flit[188]$_DFF_P_/CLK; 85 of 34299 pins over (shift the same)
   PASS  sdc          21 of 21 items passed
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 7.7751 % (at most 3), 54.4 mV at rx_buffer.slice[0].sram.macro (18.328, 178.512)
     fail drop/VSS: 7.8003 % (at most 3), 54.6 mV at rx_buffer.slice[0].sram.macro (18.328, 178.128)
   PASS  macros       15 of 15 items passed
   FAIL  routing      7 of 8 items passed
     fail pending/*: nothing fails under the pending row naseberry_liq:routing: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed
     fail pending/*: nothing fails under the pending row naseberry_liq:record: remove the row
     note: 19 figures were written to runs/signoff.csv, not compared
   figures: bench_inbound_gbps=272.05 bench_outbound_gbps=272.05 bench_uncontended_latency_cycles=7
            bench_quarantine_cycles=2058 bench_healthy_response_pct=50.2 bench_mesh_share_healthy_pct=74.2
            synth_cells=1.4662e+05 die_area_um2=61827 core_area_um2=59640 cell_area_um2=27419
            wire_length_um=2.6819e+06 power_mw=92.699 period_ns=0.941 setup_slack_ns=-0.39784 hold_slack_ns=-0.089721
   SIGNOFF FAIL naseberry_liq (not signed off): 23 passed; failed: routing, record; open: ir, slack, clocks,
                electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 2 h 10 min for the sign-off part (the routing check alone
7,822 s from the run's start, in tiles), after 6 minutes of finish and
20 of own checks. The two failed checks fail only on pending rows that
the commit still carried (routing: no violation is left; record: the run
wrote it); both rows are gone now. What is open is listed in
signoff/pending with its figure.

Against run 10 (run 09's placement and tree): the routing is clean where
run 10 left six violations; hold is better (-89.7 ps against -132.5 ps at
FF, 938 endpoints against 1,004) and output setup now passes; setup at SS
is worse (-397.8 ps against -293.4 ps, 5,504 endpoints against 4,337), on
the same tracker search; the drop is a little lower (7.78% against
8.15%). With extracted parasitics, ``make check-layout`` finds fewer port
registers outside 30 ps (100 against 403 in its placement estimate) but a
worse clock-pin slew (360.2 ps against 255.7 ps).

.. image:: run11_final.png
