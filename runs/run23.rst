==============================================================
Run 23: delay cells on the input registers, pocket withdrawn
==============================================================

Run 23 took run 20's placement (RTL of commit ``b6e407d``) through the
tree stage and global routing of commit ``227ea79``. Against run 21 (the
same placement and the same SRAM clock feeds) it changes one thing at the
tree stage: before hold repair, each data pin of a register that an input
port reaches gets HB4xp67 delay cells beside its register
(``flow/port_hold.tcl``). It also withdraws run 22's pocket blockage,
which is why it starts from run 20's placement; its placement, and so
its picture, is run 20's (``run20_placed.png``). All figures are
estimates at the slow corner (SS) unless marked FF.

1. Why
======

On run 21's tree, before repair, ``link_rx.write_flit[150]`` missed hold
by 80.1 ps at SS and 55.3 ps at FF with 205 ps of setup slack: its input
has a minimum delay of 0 from a reference pin at the registers' mean
arrival, and the register is clocked up to 40 ps after that mean, each
side derated. Hold repair met such misses with six to nine BUFx2 (19 ps
at SS, 11 ps at FF each), and legalization spread them along the crowded
west strip: run 21's worst path after the stage was that input, -242.3 ps,
with 159.1 ps of hold slack left at FF. HB4xp67 gives 50 ps at SS and
28.6 ps at FF at a light load in 0.102 um2. The cells are on
``DONT_USE_CELLS``, which synthesis reads too, so the script places them
by name, as many as the worse corner fully needs (rounded down), and hold
repair tops up the rest.

Tried first on run 21's tree database in an analysis session:

.. code-block:: text

   port hold: 4186 of 5211 input registers' data pins under 5.0 ps
   (worst -89.8 ps at SS, -64.7 ps at FF), 747 on 561 pins inserted

   link_rx_flit[150] -> link_rx.write_flit[150]   before    after two HB4xp67
   hold SS                                         -80.1     +35.8
   hold FF                                         -55.3     +12.5
   setup SS                                       +205.1     +48.4

2. Placement repeated
=====================

The first attempt placed again with the flow of this commit, from the
same floorplan database (byte for byte) and the same pin placement, on 4
threads like run 20. The placer's trace already differed at its 100th
iteration (HPWL 5.363851e5 against 5.364606e5), ran 1,429 iterations
against 1,126, and ended at -239.2 ps and TNS -600.0 ns against run 20's
-164.1 ps and -17.3 ns. Global placement on several threads does not
repeat exactly, and its spread in timing from the same inputs is wide.
That placement was set aside, and run 20's was taken, so that the
comparison with run 21 holds the placement fixed.

3. Tree stage
=============

.. code-block:: text

   scan hold round 1: 498 SI pins under 5.0 ps (worst -100.6 ps), 565 buffers inserted
   port hold: 4313 of 5211 input registers' data pins under 5.0 ps
   (worst -99.4 ps at SS, -68.9 ps at FF), 845 on 608 pins inserted
   [INFO RSZ-0032] Inserted 3696 hold buffers.

.. table:: Tree stage on run 20's placement

   ======================================  ===========  ===========
   Figure                                  Run 21       Run 23
   ======================================  ===========  ===========
   worst slack before repair (ps)          -205.3       -205.3
   after setup repair (ps)                 -76.9        -76.9
   delay cells at input registers          none         845
   hold buffers                            5,568        3,696
   after hold repair and legalization      -229.6       -78.8
   hold after legalization (ps)            +3.2         +3.2
   ======================================  ===========  ===========

The stage now ends where its setup repair left it. Its worst setup groups
after the stage (an analysis session on its database: func mode,
propagated clocks, placement parasitics; endpoints grouped by name with
indices folded):

.. code-block:: text

   worst (ps)  endpoints  group
   -79.1        3         req_tracker.u_tracker.g_bank[*].u_row_gate.icg
   -61.8        1         link_tx.o4_gate.icg
   -53.2        1         mesh_tx.healthy_gate.icg
   -48.4       88         req_tracker.u_tracker.g_bank[*].access_onehot_q[*]
   -44.9       15         req_tracker.u_tracker.g_bank[*].g_group[*].u_group_gate.icg
   -41.7      107         sequencer.g_queue[*].g_kind_row[*].fields[*]
   -26.4       45         link_rx.write_flit[*]

The three worst are clock-gate enables. The ``link_rx`` inputs, run 21's
worst at -242.3 ps, are at -26.4 ps.

4. Global routing
=================

Global routing (4 threads) on the stage's database, before its repair:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1147109   794219     69.24%       2 /  0 /  118
   M3       1673274  1153286     68.92%       0 /  1 /    1
   M4       1568691  1132956     72.22%       3 /  0 /  177
   M5       1372112   770629     56.16%       1 /  2 /    7
   M6       1252143   796632     63.62%       2 /  0 /  104
   M7        895634   184051     20.55%       0 /  2 /    2
   Total    7908963  4831773     61.09%       8 /  5 /  409
   [INFO GRT-0018] Total wirelength: 3297332 um

Against run 20 (the same placement): 409 overflow against 812, and
3.30 m of wire against 3.34 m. The north-west corner, where run 20's
initial report had 564 of its 1,065 gcell overflows (run 20's record), has
none (x below 20 um, y above 140 um): the overflow there lay on the hold
buffers of the ``link_rx`` inputs, not on the placement of the strip's
pocket as run 22 assumed. Of the 348 gcell overflows in this run's
initial report (342 horizontal; the repair's incremental routing later
rewrites the file), 234 lie south-west of the south tracker pair (x = 20
to 80 um, y below 60 um) and 67 east of the tracker pairs (x = 140 to 200
um).

5. Global-route repair
======================

The stage's repair on route parasitics (the flow's own commands, 4
threads) took 2 hours 16 minutes of the stage's 3 hours 21 minutes (pin
access 19.8 min, routing 24.6 min, repair_design 13.7 min):

.. code-block:: text

   repair_design: 479 buffers in 311 nets (slew), 73 cells resized
   setup repair: -203.0 ps before, -66.8 ps after (row gate enable),
                 StTNS -30,266 to -4,617 ps; about 50 minutes
   hold repair:  1,547 endpoints, -90.1 ps (link_tx.o4_flit[5]) to
                 -58.3 ps, TNS -494 ps left; about 85 minutes

Timed afterwards (``make report-timing TIMING_STAGE=5_1_grt``, func, SS
for setup, both corners for hold, route parasitics):

.. code-block:: text

   worst slack max -125.69
   tns max -19951.53
   worst slack min -57.84

.. table:: At global route after its repair

   ======================================  ===========  ===========
   Figure                                  Run 20       Run 23
   ======================================  ===========  ===========
   overflow                                812          409
   setup (ps)                              -228.9       -125.7
   TNS (ns)                                -32.2        -20.0
   hold (ps, FF)                           -59.8        -57.8
   ======================================  ===========  ===========

The worst setup path now starts at the core reset's synchronizer
(``core_reset.sync_n``) and runs through nine buffers of its fanout tree
to a request-tracker generation register (-125.7 ps). One of the nine is
a BUFx2 hold buffer (``hold53355``) that drives 37.6 fF at 186.4 ps of
slew, which makes the buffer after it take 145.8 ps. The tracker's
``gen_q`` and ``unsent_q`` registers of bank 3 fill the next places. The
worst hold path is a scan hop into an ``owed_q`` register behind a
tracker group's clock gate, clocked 143.5 ps after its launching register
at FF (-57.8 ps); ``link_tx.o4_flit[5]``, the repair's start, is at
-39.4 ps. The ``path delay`` group (``reg_port.read_hold``, a
``set_max_delay`` of 941 ps from ``reg_clk``) misses by 97.8 ps.

The failing setup endpoints by startpoint (an analysis session on the
same database, func, SS, route parasitics; indices folded):

.. code-block:: text

   endpoints  worst (ps)  startpoint
   604        -125.7      core_reset.sync_n
   119         -33.4      link_rx_flit[*] (the delay cells' cost)
    27         -41.8      req_tracker ... access_onehot_q[*]
    16         -76.0      mesh_rx.out_flit[*]
    14         -51.0      mesh_rx_valid[*]
    14         -48.3      req_tracker ... busy_q[*]
     5         -97.8      reg_port.access_addr[*]
   842 in all

604 of the 842 start at the core reset's synchronizer, whose synchronous
reset reaches the tracker's registers through a buffer tree that repair
built net by net (nine levels, 735 ps on the worst path). A tree of its
own, like the one that ``flow/scan_enable.tcl`` builds for ``scan_en``,
is the next change to try.

A first trial of such a tree, in an analysis session on this database
(placement parasitics before and after, so that only the tree changes),
lost. The old tree held 142 buffers over 3,000 sinks; it was taken out
and the sinks rebuilt by location into leaves of at most 24 in 10 um
bins, then levels in bins four times as large (300 BUFx4, 32 BUFx8, 4
BUFx12f, 1 BUFx16f), and legalized:

.. code-block:: text

   paths from core_reset.sync_n    worst (ps)   failing endpoints
   old tree                        -76.4          252
   tree by location                -459.7      16,578

The reset does not only reach the registers' reset muxes: it also enters
long next-state logic through a few sinks (the worst path after the
trial passes an INVx8 and 17 more cells to ``offer_valid_q``), which the
old tree, built by repair for timing, kept near the root, and which a
tree by location puts four levels down. A tree of its own has to keep
such sinks at the top.

6. Detailed routing, first passes
=================================

Detailed routing (12 threads, at most 20 passes) was started on this
database when run 20's was stopped, and ran for its first two passes
before the working time ran out; no routed database was kept:

.. code-block:: text

   pass   run 23 violations   time       run 20 violations   time
   0      238,707             21.3 min   247,613             23.1 min
   1      114,357             23.1 min   123,163             26.3 min

   pin access 7.0 min; peak memory 34.3 GB so far

Half the overflow gave 4% fewer violations after the first pass and 7%
fewer after the second. Run 20 still had 5,045 after fourteen passes,
against run 11's 0 after ten; whether run 23 ends clean in its 20 passes
is open. The density of the 53% outline (run 11's was 48.8%), which the
two runs share, rather than the global router's overflow, looks like the
larger part of the router's work; that was not separated.
