=======================================
Run 21: SRAM clocks at the mean arrival
=======================================

Run 21 took run 20's placement (RTL of commit ``b6e407d``, flow of commit
``c0f7189``) through the tree stage of commit ``eeb96d8``, in which each
SRAM's clock feed climbs the ungated tree until the SRAM is clocked no
later than the registers' mean arrival. It was run to judge that change
at the tree stage alone; it was not routed. All figures are estimates on
placement parasitics at the slow corner (SS), from the stage's log and
``flow/report_timing.tcl``. Its placement, and so its picture, is run
20's (``run20_placed.png``).

1. Why
======

Each SRAM gets two clock buffers: one beside the driver of the tree net
that feeds it, one beside its clock pins. The feed was fixed at two levels
above the nearest leaf buffer, on the assumption that this clocks the
SRAM a stage ahead of the registers around it. It did not: on run 20's
tree the two buffers and their wires took 84 to 108 ps, and the SRAMs
were clocked 30 to 58 ps after the registers' mean (534.4 ps). On run
19's global route they were 20 to 75 ps after it (625.2 ps), and the
worst path after the global-route repair of that database (a trial in a
session of its own) ran from receive-buffer slice 0's read data, clocked
at 677.5 ps, to a request-tracker row clock gate clocked at 403.3 ps:

.. code-block:: text

   rx_buffer.slice[0].sram.macro/rclk                          677.5
   rx_buffer.slice[0].sram.macro/rdata_out[8]       239.8      917.3
   ...
   place32171/Y (BUFx12f)            41.9 fF  283.9 ps  94.6   1338.0
   req_tracker.u_tracker.g_bank[3].u_row_gate.icg/ENA           1338.0
   clock at the gate                                 403.3   1324.1
   library setup time                                -61.9   1262.2
   slack                                                        -75.9

An earlier SRAM clock would also ease the SRAMs' input hold, but their
own inputs had little setup to give: on run 19's global route, before
repair, the SRAM inputs' setup slack was -18 to +51 ps and their hold
slack -68 to +3 ps. The target is therefore the mean arrival itself,
with 10 ps of tolerance.

2. Result
=========

.. code-block:: text

   sram clock round 1: target 552.9 ps, offsets 0.8 to 36.2 ps, 7 near buffers climbed
   sram clock round 2: target 552.9 ps, offsets -14.5 to 14.2 ps, 1 near buffers climbed
   sram clock round 3: target 552.9 ps, offsets -22.5 to 10.2 ps, 1 near buffers climbed
   sram clock round 4: target 552.9 ps, offsets -32.8 to 9.6 ps, 0 near buffers climbed

.. table:: Tree stage on run 20's placement

   ======================================  ===========  ===========
   Figure                                  Run 20       Run 21
   ======================================  ===========  ===========
   worst slack before repair (ps)          -205.3       -205.3
   after setup repair (ps)                 -88.0        -76.9
   violating endpoints after setup repair  661          386
   hold buffers                            7,759        5,568
   after hold repair and legalization      -265.3       -229.6
   hold after legalization (ps)            +3.9         +3.2
   ======================================  ===========  ===========

Both runs end the stage worse than its setup repair left them. In run 21
the worst path after legalization is a ``link_rx`` input behind eight
buffers, seven of them hold buffers, into its port register
(``link_rx.write_flit[150]``, -242.3 ps). Timed on the stage's database
the same path has 159.1 ps of hold slack at the fast corner and 288.0 ps
at the slow one: the buffers are far more than its hold needs, and the
legalization spread them along the crowded west strip, where each drives
8 to 11 fF of wire. Why the hold repair inserted so many is not traced.

3. Not done
===========

Run 21 was not taken to global routing; run 22 carries the change
together with the next placement change.
