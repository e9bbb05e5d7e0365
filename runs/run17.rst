===================================================
Run 17: the north-east corner opened for the mesh
===================================================

Run 17 took the RTL frozen at commit ``b6e407d`` from run 16's synthesis
through the floorplan, placement and tree stage of commit ``452ee5b`` to
global routing. It answers run 16's congestion map, whose north-east
corner held 21,000 of the 34,415 global-route overflow. All figures are
estimates at placement, at the tree stage or at global routing.

1. Cause in run 16
==================

Global placement of run 16 packed the mesh queues at 85 to 98% in the
30 um west of the east strip (10 um bins, 3_3_place_gp), against a target
density of 0.62 to 0.70, because the placer's overflow target lets about
a tenth of the cell area sit above the target. The snoop SRAM pair stood
against the strip at the north edge, so the queues and output logic of
``mesh_tx`` were pressed south of it. The pin placer had gathered the
519 ``mesh_tx`` pins into 47 um of the east edge (y = 114.8 to 161.6 um,
11 pins a micron on M4 and M6). The mesh outputs are a mux of two held
flits (``mesh_tx_flit``) and a gate on the healthy flit
(``mesh_tx_rsp_flit``), so the strip script, which followed only flops,
inverters and buffers, packed 12 cells on the east edge against 780 on
the west.

.. code-block:: text

   mesh_tx_flit[129]  <- AOI21x1 <- mesh_tx.present[1].data[129] (QN), AND2 <- mesh_tx.present[0].data[129]
   mesh_tx_rsp_flit[3] <- NOR2x1 <- mesh_tx.healthy_flit[3] (QN), offer_error (fanout 254)

2. Changes
==========

.. table:: Changes of run 17

   ===========================================  ==========================================  ==========
   Change                                       Reason                                      Commit
   ===========================================  ==========================================  ==========
   Snoop SRAMs centred on two feed columns,     corner free for the mesh outputs, SRAMs     ``de68c4c``
   40 um or more west of the east strip         fed from above like the receive buffer
   East band (30 um) held to 70% of its sites   85 to 98% there in run 16                   ``de68c4c``
   during global placement (partial blockage)
   Output muxes and their data registers        output ports at -485.9 ps in run 16         ``b377858``
   packed in the east strip (1,670 cells)
   Pins 0.29 um apart on each layer             519 pins in 47 um                           ``892cc46``
   Tree stage: arrivals by ``find_timing``      the skew report crashed (signal 11)         ``452ee5b``
   ===========================================  ==========================================  ==========

The first tree stage on this placement stopped with signal 11 inside
``report_clock_skew`` (``ClkSkew::srcLatency``), which the stage used
only to bring arrivals up to date after balancing. It now calls
``sta::find_timing -full_update``, and insertion and skew come from
``make clock-report``.

3. Placement
============

``make report-timing`` (``func`` mode, SS, fitted wire estimates) on
``3_3_place_gp``:

.. code-block:: text

   worst slack max -168.84
   tns max -23719.78
   scan_out[13] (output)                                          -168.84 (VIOLATED)
   rx_buffer.slot_freed[1]$_SDFF_PN0_/D                           -123.25 (VIOLATED)
   req_tracker.u_tracker.g_bank[1].g_match[3].row_same_q$_DFF_P_/D -111.35 (VIOLATED)

The east band reads 47 to 87% (10 um bins) where run 16 read 85 to 98%,
and the ``mesh_tx`` pins span y = 95.0 to 188.8 um.

.. image:: run17_placed.png

4. Tree stage
=============

.. table:: Tree stage, run 16 against run 17

   ====================================  ==============  ==============
   Figure                                Run 16          Run 17
   ====================================  ==============  ==============
   setup before repair (ps)              -456.8          -328.1
   setup after repair (ps)               -219.3          -147.5
   hold after repair (ps)                +3.0            +1.6
   hold buffers                          8,848           7,584
   last legalization                     wider window    default window
   mean insertion SS / TT / FF (ps)      570.0 / 422.0   568.5 / 421.5
                                         / 337.2         / 336.9
   skew at SS (ps)                       313.8           277.7
   port registers over 47.05 ps at SS    3               33
   ====================================  ==============  ==============

Insertion and port spread of run 17 are ``make clock-report`` on the
tree database before the stage's repair. The 33 port registers over the
limit are the newly packed ``mesh_tx`` data registers (worst
``mesh_tx.error_flit[65]``, +49.5 ps); the port-leaf step now serves
1,670 east-strip cells instead of 12 and needs another look. The worst
setup after repair is the enable of a cloned clock gate,
``clone_1_mesh_rx.out_gate.icg/ENA``.

5. Global routing
=================

Global routing took 33 minutes of routing in a 61-minute step on four
threads.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1147433   834399     72.72%       7 /  0 /  2945
   M3       1673274  1210751     72.36%       1 /  3 /    17
   M4       1568691  1200640     76.54%       6 /  0 /  5764
   M5       1372112   803603     58.57%       1 /  4 /    49
   M6       1252143   854057     68.21%       6 /  0 /  4009
   M7        895634   163524     18.26%       1 /  4 /    31
   Total    7909287  5066974     64.06%      22 / 11 / 12815
   [INFO GRT-0018] Total wirelength: 3477672 um

The vertical overflow of run 16 (12,134) is gone, and the east third of
the core has none. What is left is horizontal and lies in one column,
the x range of the request tracker's east SRAMs (x = 156 to 176 um):

.. table:: Overflow by place

   ==========================================  ========  ======================================
   Place                                       Overflow  Nets
   ==========================================  ========  ======================================
   over the north tracker pair (M6 only,       5,500     receive-buffer read data on its way
   capacity 8 a gcell)                                   east to cells placed past the pair
   between the two tracker pairs (x = 164 to   3,000     tracker and snoop clocks, scan enable,
   175 um, y = 44 to 145 um)                             tracker entry data
   over the south tracker pair                 2,000     tracker read data, scan chains
   over receive-buffer slice 1                 900       receive-buffer read data
   ==========================================  ========  ======================================

With both tracker pairs in one column, every east-west wire there had
101 um of the core's height with all layers and 84 um with M6 alone.
The next floorplan puts the south pair under the snoop pair.

With global-route parasitics (``make report-timing
TIMING_STAGE=5_1_grt``):

.. code-block:: text

   worst slack max -316.13
   tns max -507590.81
   worst slack min -121.00
   sequencer.head_fields_q[44]$_DFF_P_/D                                -316.13 (VIOLATED)
   req_tracker.u_tracker.g_bank[0].g_group[13].unsent_q[6]$_DFF_P_/D   -256.55 (VIOLATED)
   link_tx.o2_flit[157]$_DFF_P_/D (hold, FF)                           -121.00 (VIOLATED)

The sequencer path crosses the congested column: its last buffer drives
47.7 fF of wire (272 ps to the next gate), and its launching queue
register's clock arrives 156 ps after the capture's.

6. Not done
===========

Detailed routing was not started, since global routing left overflow.
Slew, IR drop and the clock figures after repair were not measured.
