==============================================================
Run 32: the ECO stage timed with its extraction before the SDC
==============================================================

Run 32 is run 29's detailed-routing database through the ECO stage of
commit ``f498885``. It was stopped after the stage's own timing, and no
sign-off run was made on it. Main went back to the ECO stage of run 31
(commit ``a7c80d1``). Its picture after the ECO stage's routing:

.. image:: run32_route.png

1. Cause
========

Sign-off read run 31's worst hold, ``mesh_rx_flit[12]`` into
``mesh_rx.queue[1].slot[1].data[12]``, at -0.57 ps at FF, where the ECO
stage's own timing after its re-route read +2.8 ps as the worst of the
design. Two sessions on run 31's final database with sign-off's FF
parasitics and the slow and fast corners loaded show why:

.. table:: Input-port hold at FF on run 31's final database

   ==============================  ==================================  =============  ===========
   Order in the session            Reference pin of ``clk``            Its arrival    Slack
   ==============================  ==================================  =============  ===========
   SDC, then parasitics (ECO)      ``snp_tracker...posted[10]``        276.9 ps       +11.38 ps
   parasitics, then SDC            ``mesh_tx.queue[2]...data[245]``    264.9 ps       -0.60 ps
   sign-off                        ``req_tracker...unsent_q[7]``       265.0 ps       -0.57 ps
   ==============================  ==================================  =============  ===========

The SDC counts the port budgets from the register nearest the mean clock
arrival, found from the arrivals that the timer holds when the SDC runs.
The ECO stage read the SDC before any parasitics, so it chose a register
whose arrival at FF lies 12 ps after sign-off's, and every input port's
hold path looked 12 ps better than sign-off reads it. The first session's
worst hold, +2.78 ps, is the ECO stage's own figure. The 8 ps of extra
hold uncertainty that run 31 gave input-port registers stood in for this
offset without its cause.

2. The change and its result
============================

Commit ``f498885`` made the ECO stage extract first and read the SDC after
the parasitics, and removed the extra uncertainty. The stage's repair
then saw the input ports as sign-off does:

.. code-block:: text

   eco: before: setup 19.0 ps (TNS 0.0 ns), hold -14.5 ps, slew pins 30, capacitance pins 0
   eco: repaired: setup 15.9 ps (TNS 0.0 ns), hold 5.0 ps, slew pins 0, capacitance pins 0
   eco: cells 269 added (fillers out), 549 nets to reroute
   eco: after: setup -24.9 ps (TNS -0.1 ns), hold -4.4 ps, slew pins 0, capacitance pins 0

The repair found 290 endpoints under its 5 ps margin and added 266 hold
buffers. Detailed routing of the whole database was clean after seven
passes in 60.5 minutes at a peak of 28.6 GB. Routed again, the design
lost 40 ps of setup and 9 ps of hold:

- setup -24.9 ps at SS from ``ras_fence[6]`` to the enable of
  ``sequencer.g_circle[6].u_count_gate``, through a new hold cell
  (``HB4xp67``, 105.7 ps at SS),
- hold -4.4 ps at FF from ``reg_wdata[5]`` to
  ``reg_port.access_wdata[5]``, a path without a new cell.

A repair followed by a whole re-route moves the slacks by more than the
stage's margins, so the run went no further. The ECO stage of run 31 stays
on main, and a stage that changes no wire takes the last picoseconds of
hold (run 33).

3. Not done
===========

- Neither miss was traced further. The setup loss comes with a hold cell
  whose delay the repair estimated on a net without parasitics (EST-0027),
  which is a likely cause but was not measured.
- No sign-off run was made on run 32.
