====================================================================
Run 30: run 29's routed database through the ECO stage
====================================================================

Run 30 is run 29's detailed-routing database (the RTL of commit
``4863b50``, placed, clocked and routed by the flow of commit ``beb3b16``)
through the ECO stage of commit ``a47a6b5`` and the finishing steps. Every
stage before the ECO stage was unchanged by content: ``flow/chains.tcl``
went back to the version that placed run 29, and its chain-order fix moved
into the ECO stage. Detailed routing ran on 12 threads, the ECO's other
sessions on 6, without address randomization. Its picture after the ECO
stage's routing:

.. image:: run30_final.png

1. What the ECO stage does now
==============================

- ``flow/eco_fixes.tcl``, ahead of the repair:

  - each synchronizer first stage whose output reaches more than its
    second stage is moved in its chain to just before that second stage
    (sign-off's crossings check failed run 29 on chain 15's end); the
    chains keep their lengths and inversion counts;
  - ``clock_balance_45`` goes from BUFx2 to BUFx4: it is the only buffer
    above ``link_tx.credit_in[0]`` and ``[2]``, run 29's two port registers
    beyond the 47.05 ps spread at SS (49.9 ps), and drove 10.3 fF with a
    68.9 ps slew at SS; its other branch holds only a clock load cell.

- ``flow/eco_timing.tcl`` as before: slew, setup at the slow corner, hold at
  both corners with the 5 ps margin.
- ``flow/eco_route.tcl`` takes every signal and clock wire off and routes
  the whole database again from its global routes, with the settings of the
  flow's detailed routing. Run 29's attempts show why: with only the
  changed nets' wires off, the router assigned tracks to all 1.6 million
  guide segments again and its first pass counted millions of violations
  against the wires that it had kept; with an edits file that changed
  nothing it stopped on DRT-1231 at an unchanged flop.

.. code-block:: text

   eco: before: setup -6.9 ps (TNS -0.0 ns), hold -8.9 ps, slew pins 30, capacitance pins 0
   eco: chains: 4 first stages moved before their second stages
   eco: clock: clock_balance_45 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
   eco: fixed: setup -6.9 ps (TNS -0.0 ns), hold -13.5 ps, slew pins 30, capacitance pins 0
   eco: edits (/work/main/flow/eco_timing.tcl): 131 s
   eco: repaired: setup 0.1 ps (TNS 0.0 ns), hold 5.0 ps, slew pins 0, capacitance pins 0
   eco: cells 218 added (fillers out), 172587 nets to reroute
   eco: after: setup 2.1 ps (TNS 0.0 ns), hold 0.6 ps, slew pins 0, capacitance pins 0

The four moved first stages are ``core_reset.meta_n``,
``port_reset.meta_n`` and the register port's request and acknowledge
synchronizers' ``meta``. The repair added 3 slew buffers and 215 hold
buffers and swapped 6 cells' threshold voltage. Its count of nets to
reroute is every net: the chain fix's variable names overwrote the
ECO's snapshot of net pins, so every net compared as changed and lost its
wires before the global routing. The global routing follows the netlist's
changes, not the wires, and the detailed routing takes every wire off in
any case, so the database is the one that the mended script (commit
``a065b7d``) gives; that commit keeps the fixes in procedures.

2. Detailed routing
===================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 102974.
   [INFO DRT-0199]   Number of violations = 24914.
   [INFO DRT-0199]   Number of violations = 21476.
   [INFO DRT-0199]   Number of violations = 1343.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1680092 um.
   Total number of vias = 2327969.
   eco_route: detailed routing 3209 s

Clean after nine passes in 53.5 minutes, 7 of them in pin access, at a
peak of 28.7 GB: the same course as run 29's own detailed routing (eight
passes, 55 minutes, 1.68 m, 2.33 million vias). The re-route took the
flow's worst hold from the repair's +5.0 ps to +0.6 ps.

3. Sign-off's timing checks
===========================

``signoff run --only corners,parasitics,slack,clocks,electrical,crossings``
on the final database:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 203 s
         fail pending/*: nothing fails under the pending row naseberry_liq:crossings: remove the row
   FAIL  electrical   13 of 14 items passed, 1707 s
         fail pending/*: nothing fails under the pending row naseberry_liq:electrical: remove the row
   OPEN  slack        32 of 36 items passed, 1712 s
         fail hold/func/TT: -0.000188 ns (at least 0), mesh_tx_ready[2] to mesh_tx.offer_error$_SDFF_PN0_/D; 1 of 71514 endpoints miss
         fail hold/func/FF: -0.00286 ns (at least 0), mesh_rx_flit[60] to mesh_rx.queue[1].slot[5].data[60]$_DFF_P_/D; 5 of 71514 endpoints miss
         (the same in shift mode)
   FAIL  clocks       16 of 17 items passed, 4294 s
         fail pending/*: nothing fails under the pending row naseberry_liq:clocks: remove the row
         pass port_skew/func/SS/clk: 0.045096 ns (at most 0.04705), mesh_rx.queue[0].ready$_SDFF_PN0_/CLK at 0.5154, mean 0.4703
         pass slew/func/TT: 49.962 ps (at most 60), mesh_rx.out_flit[125]$_DFF_P_/CLK
   PASS  parasitics, corners

Crossings, the slew and capacitance limits (worst 307.5 ps at SS) and
the clock checks now pass; their pending rows are removed. The port
registers lie within 45.1 / 27.9 / 20.7 ps of their mean at SS / TT / FF
(``link_tx.credit_in[0]`` moved from 49.9 to 41.5 ps at SS, its arrival
0.5118 ns in sign-off's SS timing facts against the mean of 0.4703 ns), and the
clock-pin slew is 50.0 ps at TT. Setup is met at every corner: +9.1 ps at
SS (``core_reset.sync_n`` to a snoop-tracker group gate's enable), +110.9
and +155.7 ps at TT and FF. Hold misses at FF by up
to 2.9 ps on five input-port paths (``mesh_rx_flit[60]`` and ``[23]``,
``scan_in[4]``) and at TT by 0.2 ps on one (``mesh_tx_ready[2]``): the
repair had left every endpoint at +5.0 ps in the flow's view, the re-route
took the worst to +0.6 ps in the flow's own extraction, and sign-off,
with one corner loaded and its own extraction, reads these input ports'
paths down to -2.9 ps. Run 31 gives the registers that input ports reach
more hold uncertainty in the repair.

4. Not done
===========

- No whole ``make signoff`` on this database: run 31 follows on the same
  routed database with the repair changed, and the whole run went to it.
- DRC, LVS, routing, IR drop, power and the logic checks were not run on
  this database.
