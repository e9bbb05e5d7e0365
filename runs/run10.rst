=======================================
Run 10: run 09 routed, GDS and sign-off
=======================================

Run 10 routed run 09's clock-tree database (the RTL of commit ``327a327``,
equal to this commit's RTL by the proof recorded with commit ``6776988``,
and the flow of commit ``2147e66``) with the routing settings of commit
``21c9be2``, wrote the GDS, and ran every sign-off check on it. It is
the first layout of the full design that reached GDS. Global and
detailed routing ran on eight threads.

1. Routing settings
===================

Two attempts stopped before detailed routing, each after 26 minutes:

- The global router's ten passes left an overflow of 38 and finished, as
  ``-allow_congestion`` lets them, but the step's incremental pass around
  power recovery (``global_route -end_incremental``) sets the allowance
  again from its own flags and stopped with ``GRT-0116``. The flow now
  adds ``-allow_congestion`` to that pass (``flow/route.tcl``).
- Antenna repair then cleared the allowance in turn, and
  ``estimate_parasitics -global_routing`` stopped with ``EST-0005``. The
  kit has no antenna diode cell (``GRT-0246``), so the repair has nothing
  to insert; both antenna repairs are now skipped (``flow/config.mk``),
  and check_antennas had found no violation.

Before the global route, the tree's non-default rule comes off every net
(459 here). In run 09 the router had dropped it from one clock net at a
time, each time followed by all its passes again, five times in an hour.

2. Global routing
=================

Pin access took 11 minutes and the ten passes 16:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1271154        835178           65.70%             1 /  0 /  5
   M3             1820331       1134561           62.33%             0 /  0 /  0
   M4             1707646       1141846           66.87%             2 /  0 / 24
   M5             1509809        597885           39.60%             1 /  1 /  2
   M6             1400873        737390           52.64%             1 /  0 /  6
   M7             1007295         66950            6.65%             1 /  0 /  1
   Total          8717108       4513810           51.78%             6 /  1 / 38
   [INFO GRT-0018] Total wirelength: 3051438 um

The congestion report places 8 of its 19 overflowing places beside the
receive buffer (x = 60 to 80 um, y = 160 to 180 um) and the rest in a
column at x = 60 to 100 um; run 11 widened the receive buffer's channels.

3. Detailed routing
===================

Twenty passes took 2 hours 16 minutes on eight threads, with a peak of
32.8 GB. Violations after each pass:

.. code-block:: text

   pass        0       1       2      3      4    5    6    7    8    9
   left   141407   44687   41865   3957   1011  460  264  208  176  151
   pass       10      11      12     13     14   15   16   17   18   19
   left      111      75      53     53      8    7    7    7    7    6

   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M2     M3
   EOL                  1      0
   Metal Spacing        0      2
   eolKeepOut           3      0
   Total wire length = 2637020 um.
   Total number of vias = 2855896.

The router stops after twenty passes (``DETAILED_ROUTE_END_ITERATION``),
so six violations are left in the routed database; sign-off counts them
(below). The first pass alone took 29 minutes and the next two 29 and 27;
from the fourth pass on, each took a few minutes.

4. Layout and GDS
=================

``make gds`` placed 223,825 fillers and wrote the GDS; the finish stage
took 11 minutes. The project's own checks on the result:

.. code-block:: text

   check_gds: PASS                       (no shape on M8, M9, V7 or V8)
   SCAN PASS: 16 chains, 4662 cycles     (final netlist; 2,280 to 2,281 flops, 87 on reg_clk)
   check_layout: 174780 standard cells, 7.1% SLVT by count
   check_layout: utilization 0.543 (cells 27505.0, taps 218.6, macros 4654.8 over core 59639.7 um2)
   FAIL 292 of 6246 clk port registers at slow lie over 30 ps from their mean 554.1 ps (worst mesh_tx.held[0]$_SDFF_PN0_/CLK +60.0 ps)
   FAIL 8 of 6246 clk port registers at fast lie over 30 ps from their mean 359.1 ps (worst link_tx.o4_flit[184]$_DFF_P_/CLK +35.2 ps)
   FAIL worst clock-pin slew at typical 278.6 ps, over 60 ps

``check_layout`` estimates parasitics from placement, so its clock figures
equal run 09's tree-stage figures; it does not read the extracted ones.

.. image:: run10_final.png

5. Sign-off
===========

Every check ran, in six groups side by side (``signoff run
signoff/naseberry_liq.toml --only GROUP``, each with its own output
folder, from the checkout of the run's RTL and flow), so the run is no
whole sign-off and writes no record. The pending list of that checkout
still named checks that now pass, so the tool failed those rows with
"nothing fails under the pending row"; they are left out below. The
structure check first failed on two unread inputs and passed when run
again with the ``[[allow]]`` entry for ``reg_addr[1:0]``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/liq_tracker.sv:263: bit 0 of '4'(ORDER_DEPTH - 1) + 4'(alloc_valid)' stuck at 1
   gatesim      24 of 25 items passed (the 25th: the stale pending row)
   size         PASS 2 of 2
   equiv        6 of 7 (stale row); note: compared only with scan_en = 0
   rtl          6 of 7 (stale row)
   structure    7 of 8 with the allow entry (stale row)
   crossings    5 of 6 (stale row)
   placement    4 of 5 (stale row)
   macros       15 of 16 (stale row)
   grid         7 of 8 (stale row)
   antenna      0 of 1 (stale row); note: the kit has no antenna rules
   power        4 of 5 (stale row)
   drc          3 of 4 (stale row); note: the deck ran on 128 of the die's 640 windows;
                note: 72102 markers lie in 15 rules that stock blocks break too, and are not judged
   lvs          7 of 8 (stale row); note: asap7 has no LVS deck: the GDS's metal and vias
                were traced to the cells' pins, and no device was extracted
   corners      11 of 12 (stale row)
   parasitics   3 of 4 (stale row)
   OPEN  slack        27 of 36 items passed
     fail setup/func/SS: -0.29339 ns, req_tracker.u_tracker.g_bank[0].offset_below_q[1]$_DFFE_PN_/QN to
          req_tracker.u_tracker.g_bank[0].cand_onehot_q[251]$_DFFE_PN_/D; 4337 of 69578 endpoints miss, by 206 ns in all
     fail output_setup/func/SS: -0.037686 ns, mesh_tx.offered[1]$_SDFF_PN0_/QN to mesh_tx_flit[161]; 20 of 843 endpoints miss
     fail hold/func/SS: -0.10712 ns, link_tx.o3_snoop$_DFF_P_/QN to link_tx.o4_snoop$_DFF_P_/D; 399 of 69574 endpoints miss
     fail setup/func/TT: -0.062519 ns; 44 of 69578 endpoints miss
     fail hold/func/TT: -0.12189 ns; 588 of 69574 endpoints miss
     fail hold/func/FF: -0.13252 ns; 1004 of 69574 endpoints miss, by 19.29 ns in all
     (shift mode: the same hold figures at SS, TT and FF; no setup miss)
   OPEN  electrical   1 of 13 items passed
     fail slew/func/SS: 1767 pins over; worst req_tracker.u_tracker.g_bank[2].g_match[2].posted[36]$_DFF_P_/D 0.6952 ns (at most 0.32)
     fail capacitance/func/SS: 1 pins over; worst req_tracker.u_tracker.g_bank[0].g_group[5].g_gen[0].gen_q[6]$_DFF_P_/QN 48.08 fF (at most 46.08)
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 8.1496 % (at most 3), 57 mV at rx_buffer.slice[0].sram.macro (18.328, 178.512)
     fail drop/VSS: 8.1947 % (at most 3), 57.4 mV at rx_buffer.slice[0].sram.macro (18.328, 178.128)
   ERROR goals        0 of 5 items passed   (run in its group alone, without the bench's figures)
   figures: bench_inbound_gbps=272.05 bench_outbound_gbps=272.05 bench_uncontended_latency_cycles=7
            bench_quarantine_cycles=2058 bench_healthy_response_pct=50.2 (function group)

The layout group's figures, and its routing check, which found exactly
the detailed router's six violations:

.. code-block:: text

   OPEN  routing      6 of 9 items passed, 4455 s
     fail rules/Lef58EolKeepOut/M2: 3 ... _096356_ and net23960 at 9.558 186.372 um, ...
     fail rules/Lef58SpacingEndOfLine/M2: 1 ... _096356_ and net23960 at 9.558 186.381 um
     fail rules/Metal_Spacing/M3: 2 ... VSS and _043835_ at 88.912 7.560 um, VSS and _089825_ at 7.912 183.600 um
   figures: die_area_um2=61827 core_area_um2=59640 cell_area_um2=27505 wire_length_um=2.637e+06 power_mw=92.754

The timing group's clock, SDC, constraint and exception checks had not
finished when this record was written (the clock audit at SS alone had
run for over 25 minutes).

The worst hold path shows the cause of the hold misses: its capture clock
runs from ``clkbuf_2_1_0_link_tx.o4_clk`` (a BUFx12 on 85 fF) through a
leaf stage of 157 ps at FF, while the launch registers' branch has none,
so the registers of two neighbouring stages are clocked 184 ps apart. The
same wide branch nets set the clock-pin slew (run 11 moves the tree
buffers toward their sinks). The setup miss is 260 ps worse than the tree
stage's estimate with placement parasitics; no timing repair ran after
global routing (``SKIP_INCREMENTAL_REPAIR``).

6. Static IR drop: where it comes from
======================================

Read after the run from the layout group's ``ir`` output (the solver's
voltage at every supply pin and its current in every grid segment, VDD).
The worst drop, binned in 20 um squares, lies in two corners of the north
edge, and nowhere else over 2.2%:

.. code-block:: text

   x (um)      0    20    40    60    80   ...   240   260   280   300
   y 180-197  6.5   7.6   7.3   7.4   3.5  ...   2.2   4.5   4.9   4.0   (% of 0.7 V)
   y 160-180  8.1   7.7   7.0   7.5   3.0  ...   3.0   3.4   3.7   3.8
   y 140-160  5.3   5.7   5.5   4.4   1.9  ...   1.7   2.0   2.7   2.9
   y 120-140  2.0   2.2   1.9   1.7   1.0  ...   1.2   1.4   1.9   2.0

The north-west square holds the receive buffer's four SRAMs
(``fakeregfile_128x64``, 8.36 x 33.6 um each, x = 14 to 71 um); the
north-east one the snoop tracker's pair. The worst pins are the receive
buffer SRAMs' own (``slice[0]`` 57.0 mV, ``slice[1]`` 53.9 mV,
``slice[3]`` 52.8 mV). The grid over them is thin: an SRAM of that width
is crossed by a single M5 strap of each net (0.12 um wide, 5.4 um pitch),
which joins its M4 supply pins with one V4 cut each, and by no M7 strap;
a 16.7 um tracker SRAM gets three M5 and two M7 straps. The feed points
beside them carry the most current of the sixty: 10.0 mA at (43.8,
167.2) um and 7.3 mA at (13.8, 167.2) um, against 2.2 mA on average, and
the lattice of feed points stops at y = 167.2 um, 28 um below the core's
north edge (15 um at the south edge). The next floorplan needs denser M5
straps in the SRAMs' own grid and more cuts to their pins; the drop has
not been measured with such a grid.

7. Routed timing with the extracted parasitics, after the run
=============================================================

A trial read run 10's final database in OpenROAD with sign-off's
extracted parasitics (the same file at the slow and the fast corner), the
flow's SDC, propagated clocks and the tree stage's ``scan_en`` exception.
It gave sign-off's figures exactly: setup -293.4 ps at SS, hold -132.5 ps
at FF. Then it repaired on those parasitics, with no rerouting:

.. code-block:: text

   repair_design          258 buffers, 127 resized; slew and capacitance
                          violators 1,784 -> 385 lines; setup -293.4 -> -244.6 ps
   repair_timing -setup   iteration    WNS (ps)   TNS (ns)
                              0        -244.6     -154.2
                            100        -101.5      -84.8
                            200         -74.1      -60.2
                            300         -58.4      -46.7
                            400         -49.4      -34.8
                            500         -46.9      -28.1     (13 minutes; stopped there)
   repair_timing -hold    1,517 endpoints; -132.5 -> -68.3 ps after 10 moves, then
                          no better on link_tx.o4_snoop; total -19.0 -> -12.5 ns
                          after 160 moves (8 s a move; stopped there)

The nets that the repair changed had no extracted parasitics (wire-load
fallback, EST-0027), so these figures are estimates until the changed
nets are routed and extracted. By move 500 the setup repair had resized
453 cells, swapped 38 pin pairs and inserted 7 buffers, and changed no
logic; the tracker search was no longer the worst path (a snoop tracker
path was). This trial led to the ECO stage
(``flow/eco.tcl``, ``flow/eco_timing.tcl``).
