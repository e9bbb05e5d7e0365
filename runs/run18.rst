==================================================
Run 18: staggered tracker pairs and a split read
==================================================

Run 18 tried two answers to run 17's congestion and setup, each from run
17's synthesis and with run 17's other settings. Run 18 staggered the
request tracker's SRAM pairs, on the frozen RTL of commit ``b6e407d`` and
the flow of commit ``5cee25d``. Run 18b added to that a tracker with its
state read split by group (described below) and stopped after placement.
Both floorplan and RTL changes are withdrawn. All figures are estimates
at placement, at the tree stage or at global routing.

1. Staggered tracker pairs
==========================

Run 17 left 9,000 of its 12,815 overflow in the x range of the tracker's
pairs, where both pairs stood in one column. Run 18 centred every tracker
and snoop SRAM on a feed column, put the north pair just past the receive
buffer (x = 128.8 to 175.5 um) and the south pair under the snoop pair
(x = 188.8 to 235.5 um).

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1146127   849921     74.16%       5 /  0 / 14399
   M4       1567960  1225249     78.14%       9 /  0 / 24972
   M6       1252143   889628     71.05%       9 /  1 / 10869
   Total    7906435  5112938     64.67%      26 / 13 / 50451

The overflow stayed in the x range of the north pair (x = 120 to 180 um)
at every height, where run 17 had it, and a second region opened beside
the south pair. The horizontal demand there is the trackers' own: beside
the repair buffers' nets, the named nets are tracker and snoop-tracker
group clocks and enables, the scan enable and the tracker's entry data.
The stagger gave that traffic no more room and lengthened the wires
between the two halves of the tracker, so run 17's macro placement
stands (commit ``c66db0f``).

.. table:: Runs 17 and 18 at global routing

   ==========================  ===========  ===========
   Figure                      Run 17       Run 18
   ==========================  ===========  ===========
   placement WNS (ps)          -168.8       -206.0
   placement TNS (ns)          -23.7        -50.3
   tree stage, after repair    -147.5       -178.5
   hold buffers                7,584        7,487
   skew at SS (ps)             277.7        365.8
   overflow                    12,815       50,451
   global-route WNS (ps)       -316.1       -295.5
   global-route TNS (ns)       -507.6       -83.8
   global-route hold (ps)      -121.0       -96.5
   wirelength (um)             3,477,672    3,490,466
   ==========================  ===========  ===========

The skew figures are ``make clock-report`` on the tree database before
repair (run 17) and after it (run 18).

.. image:: run18_placed.png

2. Split state read (run 18b)
=============================

The tracker's state read at I4 reads 256 rows through a one-hot select,
the worst path of run 16's placement (-183.4 ps). A version of the RTL
moved the read of each group of 16 rows to I3, from the row address
before its register, and registered the group results beside their state
flops, so that I4 selected one group. The writes that the state flops take
between the two stages were forwarded. The bench, coverage (100%),
mutants (29 of 30, 20 of 20), xcheck and ``make formal`` (with the group
read's equality with the state flops added) passed on it, and it
synthesized to 144,751 cells in 24,306 um2 (5 um2 less).

On run 18's floorplan its placement read worse than the frozen RTL's:

.. code-block:: text

   worst slack max -283.54
   tns max -797366.06
   req_tracker.u_tracker.g_bank[0].g_group[8].g_gen[1].read_q$_DFF_P_/D   -283.54 (VIOLATED)

   rx_buffer.slice[0].sram.macro/rdata_out[12]      239.8
   ... row address select and decode (OR4x2)          601.0
   place34842/Y (BUFx5, 33.8 fF)                    896.3   (+244.4)
   g_group[8].g_gen[1].read_q/D                    1165.7

The I3 half starts at the receive buffer's read data (240 ps in the
SRAM) and now carries the decode across the die to every group, which
costs more than the select's crossing of the bank took from I4. The
change is withdrawn, and the frozen RTL stands. A split that keeps the
decode at I3's end, or a state read from a registered row, is still
open.

3. Not done
===========

Neither run was routed in detail. Run 18b was stopped after placement.
