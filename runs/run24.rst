===================================================
Run 24: clock gates cloned by their registers' place
===================================================

Run 24 took run 20's placement through the tree stage of run 23 with one
change: before the tree is built, each clock gate whose registers number
more than 64 or spread more than 60 um is split, at the median of the
registers' wider extent, until each part is within both, and each part
after the first gets a clone of the gate with the same clock, enable and
test enable (``flow/gate_clone.tcl``). It was judged at the tree stage and
rejected; the change is commit ``3d11d7e``, which the history keeps
through a merge that takes none of its changes, so it is not in the flow.
Figures are estimates at the slow corner on placement parasitics; its
placement, and so its picture, is run 20's (``run20_placed.png``).

1. Why
======

On run 23's tree the three worst setup groups were clock-gate enables:
the request tracker's row gates (-79.1 ps), ``link_tx.o4_gate`` (-61.8
ps) and ``mesh_tx.healthy_gate`` (-53.2 ps). The gates are clocked some
150 to 200 ps before their registers, and each of them clocks many
registers over a wide area (run 20's placement):

.. code-block:: text

   registers  spread (um)     gate
   352        95 x 44         snp_tracker ... g_group[0].u_group_gate (16 such)
   258        284 x 55        link_tx.o4_gate
   257        42 x 92         mesh_tx.healthy_gate
   256        110 x 36        req_tracker ... g_bank[1].u_row_gate
   72         98 x 129        req_tracker ... g_slot[0].u_slot_gate

The expectation was that a gate over fewer, closer registers would sit
lower in the tree, be clocked later, and give its enable that time.

2. Result
=========

.. code-block:: text

   gate_clone: 185 of 222 clock gates cloned, 603 clones added
   clock.tcl: clock gates by size: ICGx1 764 ICGx3 56 ICGx8DC 5

.. table:: Tree stage on run 20's placement

   ======================================  ===========  ===========
   Figure                                  Run 23       Run 24
   ======================================  ===========  ===========
   worst slack before repair (ps)          -205.3       -612.0
   after setup repair (ps)                 -76.9        -137.8
   endpoints left after setup repair       386          1,482
   scan-hop hold cells                     565          1,449
   hold buffers                            3,696        2,672
   after hold repair and legalization      -78.8        -135.7
   hold after legalization (ps)            +3.2         +2.3
   ======================================  ===========  ===========

The first attempt stopped in setup repair (RSZ-3006: no buffer can go
ahead of a dont_touch pin): the stage marked the gates dont_touch during
repair to keep their sizes, and repair needed to buffer the enable nets
that now reach the clones. The second attempt puts back, after repair,
any gate that repair resized (13).

The worst paths on the stage's database (analysis session, SS, placement
parasitics) say why it lost:

.. code-block:: text

   link_tx.o3_partition[0] -> link_tx.o4_gate.icg_clone1/ENA
     place27886/Y (BUFx4f)   11 loads, 72.2 fF           949.6
     ENA: slew 837.2 ps, wire 280.5 ps                  1230.2
     clock at the clone                          325.2
     library setup time (at that slew)          -154.9
     slack                                              -139.1

   rx_buffer.slice[0] read data -> req_tracker ... g_bank[3].u_row_gate/ENA
     place31627/Y (BUFx6f)   17 loads, 54.1 fF          1114.3
     ENA: slew 410.3 ps, wire 135.9 ps                  1250.1
     clock at the gate                           323.9
     library setup time                          -96.1
     slack                                              -101.5

The gates and their clones are still clocked at about 325 ps, against 503
ps at the launching register; why a gate over at most 64 registers within
60 um is clocked no later was not traced. The enables, which ran to one
gate, now run to each clone across the old spread, with slews of 410 to
837 ps at the gates, whose setup time then reads 96 to 155 ps (61.9 ps
behind a 283.9 ps slew on run 19's global route, in run 21's record). The
stage's setup repair (2% of the failing endpoints, 200 passes) did not
buffer them; the global-route repair would, but would not give back the
clock time that the clones did not gain.

3. Not done
===========

Run 24 was not routed. Cloning only the gates whose registers are dense,
or moving a gate's branch below its leaf level, remain untried.
