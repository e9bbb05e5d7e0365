====================================================================
Run 29: the RTL frozen at 4863b50 on its own outline
====================================================================

Run 29 takes the tracker's row-state reads by row group (run 28's trial)
as the frozen RTL, commit ``4863b50``, through the flow of commit
``beb3b16`` on an outline sized again from that netlist, and was finished
by that of commit ``5e2920a`` without the ECO stage. Every OpenROAD step
ran without address randomization, placement and the tree stage on 4
threads, global routing on 4 and detailed routing on 12. Its picture after
global routing:

.. image:: run29_placed.png

1. RTL change and its checks
============================

Each tracker bank reads its rows' busy, unsent, generation and owed
state, for the access and for the allocation candidate, as ORs within
each 16-row group, kept as nets, and then across the groups (design
review R25; run 28 gives the cause). The checks on the new RTL:

.. table:: Checks on the RTL of commit 4863b50

   ==========================================  ==============================================
   Check                                       Result
   ==========================================  ==============================================
   ``signoff --only lock,design,bench,         pass; bench figures unchanged (272.05 Gb/s
   coverage``                                  both ways, 7 cycles, 2,058 cycles and 50.2%
                                               in both quarantine cases, 54.6% mesh share);
                                               100% of lines and branches
   ``signoff --only mutants``                  28 of 30 and 20 of 20 with the bench of
                                               ``4863b50``; 29 of 30 and 20 of 20 with that
                                               of ``28e7ea9``
   ``formal/equiv.sh``                         49,701 equivalences proved against the
                                               tracker of ``b6e407d``, full size; the broken
                                               copy fails with 4 unproven
   ``make xcheck``                             pass, 330 cycles; the negative case fails
   ``make formal``                             see section 8
   ==========================================  ==============================================

The new survivor held one row's generation bit at 1 in bank 2's candidate
read. The model learns an index's generation from its first tag after
reset, and the only run that gave that index out again was the quarantine
run, whose unsent entries excuse generation skips. ``test=banks`` now
fills and answers the whole request tracker twice more with no unsent
entry, and the mutant fails it. The bench of commit ``7032153`` adds nine
such rounds over the snoop tracker and checks the skips of each tracker
against its own unsent entries; with it, too, 29 of 30 and 20 of 20
mutants are caught and the figures are unchanged.

2. Outline
==========

The netlist measures 24,396 um2 of standard cells at the floorplan (85
um2 more than the earlier freeze), so the core at 53% starting
utilization is 297.216 x 185.760 um (design specification, section 8).
With the margin of 2.16 um on all sides the die would be at least 57,303
um2, over the limit, so the east and west margins are 1.728 um, the
nearest value on the site and M3 and M5 track grids. A first try with
1.89 um on every side put the south SRAMs 0.03 um above the core's edge,
because the macro placer snaps to the M4 pitch, and the pin script then
found no SRAM on that edge and stopped.

.. code-block:: text

   start_area.tcl: 144512 cells in 24396 um2, macros 4655 um2, 52.62% of the core before taps
   check_floorplan: core 297.216 x 185.760 um, die 57152 um2, aspect 1.600, starting utilization 0.5299, 35267 scan flops, straps M6 13.1%, M7 20.2%
   check_floorplan: PASS

3. Placement and the tree stage
===============================

Run 25's global-route probe on the legal placement read no overflow and
1.92 m of wire, at -85.7 ps and TNS -14.7 ns (run 28 on its outline:
-55.8 ps, -1.5 ns). The tree stage:

.. code-block:: text

   port hold: 3539 of 5211 input registers' data pins under 5.0 ps
   (worst -92.3 ps at SS, -64.5 ps at FF), 729 on 539 pins inserted
   [INFO RSZ-0032] Inserted 4421 hold buffers.
   worst slack max -88.9
   worst slack min 3.6

``make clock-report`` on the tree database:

.. code-block:: text

   corner     pins      min     mean      max   spread     skew
   slow      35190    367.2    520.1    588.4    221.2    340.2
   typical   35190    278.8    388.9    439.3    160.4    250.9
   fast      35190    229.8    314.5    360.8    131.0    198.8
   clk port registers against their mean: worst +45.5 / +32.6 / +26.9 ps
   at SS / TT / FF, none over 47.05 ps, 158 over 30 ps at SS
   clock-pin slew at typical: 51.8 ps at registers, 31.3 ps at gates,
   58.5 ps in the tree, none over 60 ps

4. Global routing
=================

Global routing found no overflow after its extra passes, and the repair
that follows it had little to do. The stage took 31 minutes, 19 of them
in pin access (run 27: 2 h 47 min).

.. code-block:: text

   Total          7895332       2857946           36.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2038105 um
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
   [INFO RSZ-0046] Found 1211 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 285 hold buffers.

``make report-timing TIMING_STAGE=5_1_grt`` (``func``, route
parasitics):

.. code-block:: text

   worst slack max -16.28
   tns max -212.92
   worst slack min 2.36
   mesh_rx.queue[0].slot[1].gate.icg/ENA (ICGx1_ASAP7_75t_L) 1177.80 1194.08  -16.28 (VIOLATED)
   link_rx.write_flit[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1401.00 1412.12  -11.12 (VIOLATED)

.. table:: Global routing against run 27

   ==================================  ===========  ===========
   Figure                              Run 27       Run 29
   ==================================  ===========  ===========
   overflow                            558          0
   wire (m)                            3.05         2.04
   setup after repair, func (ps)       -171.5       -16.3
   TNS after repair (ns)               -16.0        -0.21
   hold after repair (ps)              -112.8       +2.4
   hold buffers added at the stage     278          285
   stage runtime                       2 h 47 min   31 min
   ==================================  ===========  ===========

The misses left are the enables of the mesh receive queues' slot clock
gates and a ``link_rx`` input register, both within 17 ps. The flow's own
repair, in its constraints, ended with setup met and hold at its 5 ps
margin.

5. Detailed routing
===================

Detailed routing started from that database, since it had no overflow,
hold met and setup within 17 ps. On 12 threads it was clean after its
eighth pass, in 55 minutes with 7.5 of them in pin access, at a peak of
28.4 GB (runs 20 and 23 on the earlier freeze: 247,613 and 238,707
violations after the first pass, neither finished).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 103550.
   [INFO DRT-0199]   Number of violations = 24763.
   [INFO DRT-0199]   Number of violations = 21605.
   [INFO DRT-0199]   Number of violations = 1179.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1679877 um.
   Total number of vias = 2328251.

6. ECO stage
============

The routed database, extracted, read -6.9 ps of setup, -8.9 ps of hold
and 30 slew pins before the ECO stage. Its repair added 217 cells and
resized 6:

.. code-block:: text

   eco: before: setup -6.9 ps (TNS -0.0 ns), hold -8.9 ps, slew pins 30, capacitance pins 0
   eco: edits (/work/main/flow/eco_timing.tcl): 115 s
   eco: repaired: setup 0.1 ps (TNS 0.0 ns), hold 5.0 ps, slew pins 0, capacitance pins 0
   eco: cells 217 added (fillers out), 443 nets to reroute

Its detailed routing stopped after the pin access and 10% of the first
pass on a pin of an unchanged flop beside the new cells, on a net that
the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin snp_tracker.u_tracker.access_row_q\[3\]$_DFF_P_/SE does not have access point

A second attempt also took the wires off every net of the 1,976 cells
within 1 um of the 223 new, moved or resized cells (3,642 more nets),
since a pin's access points change with its neighbours. It stopped on
the same pin after the same 10 minutes. That flop has no changed cell
near it, and its nets kept their wires and pins, so the cause is not in
its neighbourhood; the trial was taken out of ``flow/eco.tcl`` again.
The database was finished from the detailed router's result unchanged
(``make gds ECO_STAGE=0``), so its misses of -6.9 ps of setup, -8.9 ps
of hold and 30 slew pins (the ECO stage's own extraction) stand for
sign-off to judge.

7. Sign-off
===========

``signoff run --only`` judged the final database in five groups, each
with its own folder: timing (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions), layout (placement, macros,
grid, antenna, power, ir), logic (size, equiv, rtl, gatesim, structure,
crossings, frozen, goals, levels), decks (drc, lvs) and routing.

.. code-block:: text

   OPEN  slack        30 of 36 items passed
     fail hold/func/SS: -0.014143 ns (at least 0), scan_in[3] to req_tracker.u_tracker.g_bank[0].g_group[7].g_owed[2].owed_q[15]$_DFF_P_/SI; 2 of 71514 endpoints miss
     fail hold/func/FF: -0.012396 ns (at least 0), scan_in[3] to ...; 26 of 71514 endpoints miss
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 13 pins over; worst _242715_/A2 0.3334 ns (at most 0.32)
     fail slew/func/FF: 28 pins over; worst _158111_/B 0.3477 ns (at most 0.32)
   PASS  ir           drop/VDD 1.5029 % (at most 3); drop/VSS 1.539 % (at most 3)
   PASS  power        90.28 mW on the run test=workload, mode func, corner TT
   FAIL  crossings    4 of 5 items passed
     fail synchroniser/reg_port.request_level: ... stage 1 of 2 (reg_port.ack_synchronizer.meta) must feed one flip-flop of its own clock and nothing else, and feeds reg_port.ack_synchronizer.q, scan_out[15]
   OPEN  clocks       15 of 16 items passed
     fail port_skew/func/SS/clk: 0.049882 ns (at most 0.04705), link_tx.credit_in[0]$_DFF_P_/CLK at 0.5205, mean 0.4706; 2 of 6280 port registers over
     pass slew/func/TT: 54.836 ps (at most 60), mesh_rx.out_flit[125]$_DFF_P_/CLK; 0 of 35267 pins over
   PASS  drc          3 of 3 items passed (124 of 620 windows)
   PASS  routing      7 of 7 items passed, 931 s (0 of 172369 signal nets open, 0 shorts, 0 violations)
   PASS  lvs, placement, macros, grid, size, structure, equiv, gatesim, rtl,
         parasitics, corners, sdc, constrained, exceptions

Setup is met at every corner: the worst ``func`` path at SS, a
``link_rx`` input, has +19.3 ps, and +110.3 and +155.1 ps at TT and FF.
The hold misses are the scan input of chain 3 into its first flop, and
the slew misses 13 to 28 pins within 28 ps of the limit; the ECO stage's
repair had mended both on the same database before its routing stopped.
The ``ir`` check fails only on its pending row, which is now removed. The
crossings failure is the scan stitching's (``flow/chains.tcl``): two
synchronizer first stages stood at the end of chain 15, and the rule that
moved the last one to the front left the other to drive ``scan_out[15]``.
The stitching now puts each first stage just before its second stage
(commit ``ef7ea17``); this run's database has the old chains.

Two port registers lie up to 2.8 ps beyond the sign-off spread at SS
(31.7 ps at TT and 20.9 ps at FF, so the project's 30 ps is missed at TT
too), against 45.5 ps in ``make clock-report``'s estimate on the tree
database; the clock-pin slew stays within 60 ps. The mean insertion of
the port registers is 470.6, 351.4 and 283.8 ps at SS, TT and FF.

A third ECO attempt ran in a copy of the database, with the wires of the
1,428 scan-enable nets also taken off before the detailed routing. It
went past the point where the others stopped, but its first pass counted
5.1 million violations at 70% and was stopped; why the router found so
many there was not traced. A fourth, in the same copy with an edits file
that changes nothing (0 cells added, 0 nets to reroute), stopped on the
same pin after 10% of the first pass:

.. code-block:: text

   eco: cells 0 added (fillers out), 0 nets to reroute
   [ERROR DRT-1231] Pin snp_tracker.u_tracker.access_row_q\[3\]$_DFF_P_/SE does not have access point

So the router cannot restart on this routed database at all, whatever
the ECO changes; the stop comes from its pin access on the routed
database, not from the repair's cells. A fifth, on that unchanged
database with only the failing pin's net (``scan_enable_tree_0_87_net``)
taken off, went past the pin but counted 7.3 million violations at 90% of
its first pass, like the third, and was stopped. The router, started on
a database that it routed in another session, finds millions of
violations in the wires that it kept; that has not been traced, and the
ECO stage's detailed routing has not yet finished on any run.

.. table:: Run 29 against run 11, the last whole sign-off

   ================================  ===============  ===============
   Figure                            Run 11           Run 29
   ================================  ===============  ===============
   setup, func, SS (ps)              -397.8           +19.3
   hold, worst corner (ps)           -89.7 (FF)       -14.1 (SS)
   slew pins over 320 ps, SS         1,966            13
   IR drop VDD / VSS                 7.78% / 7.80%    1.50% / 1.54%
   die (um2)                         61,827           57,152
   cell area, routed (um2)           27,419           27,520
   power at the workload (mW)        92.7             90.3
   ================================  ===============  ===============

8. Not done
===========

- The ECO stage did not finish (section 6), so the hold and slew misses
  that its repair mended stand in this run.
- A whole ``make signoff`` with its ``record``, ``rebuilt`` and
  ``faults`` checks was not run; ``runs/signoff.csv`` is not updated.
  ``goals`` ran in the logic group and could not judge, since its figures
  come from the other groups.
- The database's scan chains are stitched by the earlier
  ``flow/chains.tcl``; the fix of commit ``ef7ea17`` has run only on this
  run's placement database in an analysis session and in CI's placement.
- ``make formal``: the unbounded ``hold`` task timed out after 4,000 s,
  as on the earlier freeze; the other five tasks and the six broken
  copies gave their expected results.
