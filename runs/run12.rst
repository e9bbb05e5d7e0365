=================================================
Run 12: the ECO stage on run 11's routed database
=================================================

Run 12 is the first run of the ECO stage (``make eco``, ``flow/eco.tcl``
with ``flow/eco_timing.tcl``) on a copy of run 11's routed database
(``5_3_fillcell.odb``), six threads. The stage extracts the database with
the platform's RC rules and via resistances, times it with those
parasitics at the slow and the fast corner, repairs slew, setup and hold,
legalizes the new and resized cells, reroutes the nets that changed and
extracts again.

1. Attempts
===========

- The first attempt stopped in legalization (DPL-0036): the hold buffers
  found no site, because the resized cells were still locked and
  overlapped their neighbours where they had grown.
- The second widened the placer's reach and, when that failed too,
  unlocked every cell; that legalization ran for over ten minutes and was
  stopped.
- The third unlocks the resized cells before legalization and reroutes
  every net that touches a resized cell, since its pin shapes change. It
  legalized at once.

Each attempt repeated the 26 to 30 minutes of repair, since the stage
keeps no database between its edits and its legalization.

2. Repair on the extracted parasitics
=====================================

.. code-block:: text

   eco: before: extracted and read in 281 s
   eco: before: setup -397.8 ps (TNS -397.6 ns), hold -89.7 ps, slew pins 2011, capacitance pins 3
   repair_design    [INFO RSZ-0038] Inserted 272 buffers in 458 nets.  [INFO RSZ-0039] Resized 135 instances.
   repair_timing -setup
       0* | ... | -354.317 |  -140308.0 |  -257482.8 |   4277 | req_tracker...
    final | ... | -128.279 |   -16653.0 |    -7113.3 |    476 | mesh_rx.queue\[1\].slot\[3\].gate.icg/ENA
       [INFO RSZ-0051] Resized 1857 instances: 394 up, 0 up match, 0 down, 1463 VT
       [INFO RSZ-0045] Inserted 13 buffers, 13 to split loads.   [INFO RSZ-0043] Swapped pins on 108 instances.
   repair_timing -hold
        0 | ... | -89.721 | -10710.682 | link_tx.o5_flit[30]$_DFF_P_/D
    final | ... | -23.008 |   -380.527 | req_tracker.u_tracker.g_bank[0].g_group[5].unsent_q[15]$_DFF_P_/SI
       [INFO RSZ-0032] Inserted 1761 hold buffers.
   eco: edits (/work/main/flow/eco_timing.tcl): 1566 s
   eco: resized cells unlocked for legalization: 1607
   eco: cells 2046 added (fillers out), 9118 nets to reroute

These figures are the resizer's, with wire-load estimates on the nets
that it changed; the routed and extracted figures follow in section 3.
The worst setup path after repair is a clock gate's enable, whose
required time is set by the early clock at the gate; the tracker search
is no longer the worst. The iteration bounds in ``flow/eco_timing.tcl``
did not stop either repair (the setup table passed 2,300 moves); each
ended by itself.

3. Rerouting
============

After the incremental global route, the detailed router's pin access ran
for 15 minutes (10.6 GB) and its first pass began with 14.5 GB in the
process. After 20% of that pass (no violation yet) the kernel stopped the process for want of
memory, at 48.3 GB resident (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:48300224kB``); the CI rehearsal's placement
ran beside it with about 2 GB. Run 11's full detailed routing had peaked
at 33.1 GB in a session of its own, so the router here carried the
extraction, both corners' parasitics and the timing graph besides. No
routed or extracted figure after the ECO exists, and no database was
written.

The ECO stage is therefore kept out of ``make gds`` for now (``make eco``
writes ``5_4_eco.odb`` only): the repair and legalization must write
their database, and the detailed routing must run in a session of its
own, as the flow's own routing step does, before the stage can feed the
finish stage.
