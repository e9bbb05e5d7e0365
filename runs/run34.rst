==================================================
Run 34: the repaired RTL on its own outline
==================================================

Run 34 lays out the RTL frozen at commit ``ac441c1``, which mends four
faults of the RTL of Release 1.0 (``4863b50``), with the flow of commit
``a7c0800``. Every OpenROAD step runs without address randomization,
placement, the tree stage and global routing on 4 threads and detailed
routing on 12. It reached GDS, and the whole sign-off run failed on two
items (section 6). Its picture after global placement:

.. image:: run34_placed.png

1. RTL repairs
==============

Each repair has its own check in the bench. The table gives the check's
result on both RTLs.

.. list-table:: Repairs and their checks
   :header-rows: 1

   * - Fault
     - Mend
     - Bench run
     - RTL of 4863b50
     - RTL of ac441c1
   * - write lost at a core reset
     - the front end sees ``rst_n`` through a synchronizer of its own,
       keeps an open access raised until the core has performed it again,
       and ignores an acknowledge left from before the reset
     - ``resets``
     - fails with the reset 23.60 ns into the write, where ``reg_ack``
       rose after ``rst_n`` fell (``CONFIG reads 00000000 after a core
       reset``)
     - pass at 160 write and 160 read offsets
   * - offered error response changes
     - the sequencer holds ``NODE_ID`` with its head; ``mesh_tx``'s copy
       loads only while no error is offered
     - ``blocked``
     - fails on each of four ``NODE_ID`` writes
     - pass
   * - RSP credits all taken by error completions
     - error completions wait while the RSP source has its turn and lacks
       credits
     - ``mesh_share``
     - 0 of 374 RSP flits went to RSP messages
     - pass
   * - snoop stream below one flit per cycle
     - the snoop tracker chooses the bank at O3
     - ``workload``
     - 0.955 in, 0.935 out over 2,000 cycles
     - 1.000 each way

The bench passes on the repaired RTL with the earlier figures (272.05
Gb/s each way, 7 cycles, 2,058 and 2,057 cycles and 50.2% in the two
quarantine cases); coverage is 100% of lines and branches, and 28 of 30
and 20 of 20 mutants are caught. The two survivors are the request
tracker's ``ready_taken`` order term, as before, and ``reg_port.stale``
held at 0. That flag only matters when the front end's view of the core
reset ends before an acknowledge left from before the reset has been
seen low, which needs a reset shorter than its minimum or a synchronizer
that resolves a cycle late; the bench drives neither.

2. The snoop stream
===================

With a snoop header and a header-only snoop response in every cycle, the
snoop tracker's two single-port banks see one lookup and one posted write
a cycle, and no access is spare. A cycle in which the bank that is not read
has no posted write loses a drain for good. With the bank fixed by round
robin at O0, three cycles ahead, each bank's buffer wandered between empty
and full: over 8,000 cycles after 2,000 of warm-up (answers 8 to 30 cycles
late) 473 and 481 cycles lost a drain, ``reserve_ready`` was low in 475,
and the stream ran at 0.940.

Three mends were tried. Choosing the less loaded bank at O0 gave 0.941.
Eight write-buffer slots per snoop bank gave 1.000, but 379 um2 more at
synthesis (27,642 against 27,264 um2), which the outline cannot take. The
late choice gives 1.000 for answers 8 to 30, 0 to 5 and 0 to 60 cycles
late and for a fixed delay, with no lost drain and no cycle with
``reserve_ready`` low; the buffers settle at one or two writes each. The
request tracker keeps its O0 choice, and ``make formal-equiv`` still
proves it equal to the earlier freeze.

3. Outline
==========

The repaired netlist measures 144,955 cells in 24,490 um2 at the
floorplan (run 29: 144,502 in 24,396 um2). The same logic written with
procedural loops measured 24,407 um2, but Icarus does not compile that
form, and ``make xcheck`` needs it; the mapper's result moves by that
much with the form of the source. On run 29's core the repaired netlist
starts at 53.2%, and on a core one step wider (297.648 um, 1.728 um
margins) at 53.08%. A die wider still breaks the 57,300 um2 limit, so the
east and west margins go from 1.728 to 1.296 um, the next value on the
site and track grid, and the core takes the width:

.. code-block:: text

   check_floorplan: core 298.512 x 185.760 um, die 57234 um2, aspect 1.607, starting utilization 0.5294, 35278 scan flops, straps M6 13.1%, M7 20.1%
   check_floorplan: PASS

4. Flow and constraints
=======================

The place stage's hash now takes ``ORFS_EXTRA``, hashed with synthesis, so
a placement made with other settings is never reused, and ``make ci``
places in a folder of its own (``build/ci_flow``). ``scan_en`` was held
at 1 in ``shift`` mode, so no mode timed it. It now has the scan ports'
budget in ``shift`` (``-max`` 30% of the period, ``-min`` 0, against both
clocks). On a trial tree database of the repaired RTL without the snoop
change, its hold at the 35,503 SE and test-enable pins read +131 ps at FF
and +219 ps at SS on placement parasitics, so the flow adds no hold
repair for it. A first version with ``-min`` at 50% of the period failed
sign-off's port rule in the early run (``-min`` at most 0).

The ECO stage's resize of ``clock_balance_45``, a buffer of run 29's tree,
moved to ``eco/run31_clock.tcl`` outside the build. That trial tree
database read -107.2 ps after the tree stage's repair (run 29: -88.9 ps),
with the port registers within +24.6 ps of their mean at SS (run 29:
+45.5 ps).

5. Layout
=========

Global placement, with timing-driven and routability-driven placement,
took about 35 minutes. ``make report-timing`` on the placed database, in
``func`` at SS with ideal clocks and placement parasitics:

.. code-block:: text

   worst slack max -219.93
   tns max -14452.50
   worst slack min -1.84
   rx_buffer.slice[0].sram.macro/raddr_in[5] (fakeregfile_128x64)  863.00 1082.93 -219.93 (VIOLATED)

The worst paths run from ``sequencer.planned_q`` to the receive buffer's
read addresses, where the walk takes its slot. They are unchanged by the
repairs; the trial placement of the repaired RTL without the snoop change
read -161.7 ps (``req_tracker`` commit state) at this point and -107.2 ps
after the tree stage's repair.

The tree stage took 37 minutes. Its scan-hold round put 606 buffers on
528 scan inputs, the port-hold round 2,153 on 1,885 input-register data
pins, and the repair 3,907 hold buffers:

.. code-block:: text

   clock balance round 3: 526 branches, target 571.8 ps, branch means 549.8 to 583.8 ps
   clock port round 3: target 562.3 ps, leaf offsets -10.3 to 54.1 ps, 2 early, 257 late
   worst slack max -102.9
   worst slack min 4.6

Global routing found no overflow (36.1% of the resources used, 2.03 m of
wire) in 58 minutes, 39 of them in pin access. Its repair met setup
(-14.8 ps before it, +0.6 ps after, on 10 endpoints) and added 471 hold
buffers.

``make clock-report`` on the tree database, on placement parasitics, gave
the port registers +48.3 ps against their mean at SS, 4 of them over
47.05 ps. The same report on the global-route database read -47.2 and
+47.8 ps on placement parasitics, and -55.8 and +49.4 ps on global-route
parasitics. Two causes were found. The tree stage's repair, which runs
after the port balance, swapped 24 tree buffers to SLVT: the tree of
``clk``'s root buffer ``clkbuf_0_clk``, eight more of its buffers, seven
delay buffers below them and eight balance buffers. That made two ``req_tracker`` leaves of one register
each, hung on a shallow branch, 36 ps earlier. The late leaves are the
``mesh_rx`` queues' data registers in the south-east corner, whose leaf
buffers hang on gated branches that the tree builder placed 68 um
further north. The ECO stage now moves every leaf whose port registers
lie more than 35 ps from their mean at SS: an early leaf gets BUFx2 delay
buffers ahead of it, and a late leaf's buffers up to its clock gate take
their SLVT twins. On the global-route database, with placement
parasitics estimated again after the edits, the same fix at 40 ps left
the port registers within -34.1 and +40.7 ps.

Detailed routing, on 12 threads beside a formal run of 4, was clean after
its ninth pass, in 106 minutes at a peak of 29.5 GB: 1.676 m of wire and
2.349 M vias (run 29: 55 minutes, 1.680 m, 2.328 M).

The ECO stage's first session, on its own extraction of that database:

.. code-block:: text

   eco: before: setup -1.7 ps (TNS -0.0 ns), hold -12.5 ps, slew pins 0, capacitance pins 0
   eco: chains: 4 first stages moved before their second stages
   eco: port clocks: mean 549.3 ps at SS, registers -48.4 to +51.4 ps
   eco: port clocks: 27 delay buffers, 24 tree buffers to SLVT
   eco: hold: 88 input-port registers get 16.0 ps of hold uncertainty
   eco: repaired: setup 2.7 ps (TNS 0.0 ns), hold 3.3 ps, slew pins 0, capacitance pins 0
   eco: cells 731 added (fillers out), 1485 nets to reroute

Eight late leaves (``mesh_rx`` queue data registers, +35.1 to +51.4 ps)
took SLVT twins on 24 buffers, and thirteen early leaves (``link_tx`` and
``req_tracker``, -35.2 to -48.4 ps) took two or three delay buffers
each. The whole database was then routed again in detail, clean after
its ninth pass (1.676 m of wire, 2.355 M vias), and its third session
extracted and timed it:

.. code-block:: text

   eco: after: setup -42.1 ps (TNS -0.1 ns), hold -1.5 ps, slew pins 0, capacitance pins 0

The re-route lost 44.8 ps of setup, as run 32's did (40 ps). The worst
path (TNS -0.1 ns) runs from the input ``ras_fence[1]`` through a hold
buffer of the ECO's repair (``hold43691``, HB4xp67, 127 ps at a 108.7 ps
output slew) to the enable of ``sequencer.g_circle[1].u_count_gate``, a
clock gate clocked 388.4 ps after the edge against the port registers'
551.9 ps.

The ECO stage's routed database:

.. image:: run34_eco_route.png

The hold trim stage of commit ``9d052f1`` reads the same extraction in
sign-off's order (parasitics, SDC, parasitics again), where the worst
path read -24.9 ps rather than the -42.1 ps of the ECO stage's own order;
the difference is the port budgets' reference register, which the ECO
stage chooses before any parasitics are read. Three endpoints missed
setup, each an input port's path through a hold buffer that the ECO's
repair had added: ``hold43691`` lies 45 um south of the input buffer that
it drives, which gives it 6.9 fF of wire. The trim's new setup pass gave
four cells their SLVT twins, whose layouts differ from the LVT cells'
only in the threshold implant layers, and its hold pass then gave nine
``link_tx`` clock buffers theirs (16 minutes in all):

.. code-block:: text

   eco_trim: setup before: setup -24.86 ps, hold -1.45 ps, 13 endpoints under 3.0 ps of hold
   eco_trim: hold43691 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL: sequencer.g_circle[1].u_count_gate.icg/ENA setup -24.86 -> 1.18 ps
   eco_trim: input802 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL: sequencer.g_circle[1].u_count_gate.icg/ENA setup 1.18 -> 10.05 ps
   eco_trim: hold43731 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL: sequencer.ras_done[2]$_SDFF_PN0_/D setup -11.17 -> 9.77 ps
   eco_trim: hold43535 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL: link_rx.write_flit[74]$_DFF_P_/D setup -7.19 -> 11.30 ps
   eco_trim: setup swaps: 4
   eco_trim: hold swaps: 9
   eco_trim: after: setup 9.77 ps, hold 3.03 ps, 0 endpoints under 3.0 ps of hold

The hold buffers keep their purpose: the hold path from ``ras_fence[1]``
into ``sequencer.fenced[1]`` read +61.0 ps at FF through ``hold43691``
before its swap. The finishing steps took 17 minutes.

``make check-layout`` on the final database and its extraction:

.. code-block:: text

   check_layout: 6268 clk port registers at slow, mean 545.5 ps, worst +40.5 ps (mesh_rx.queue[2].slot[1].data[253]$_DFF_P_/CLK)
   check_layout: 6268 clk port registers at fast, mean 322.2 ps, worst +25.4 ps (mesh_rx.queue[2].slot[1].data[253]$_DFF_P_/CLK)
   check_layout: worst clock-pin slew at typical 81.6 ps (sram_clock_buffer_1/A) over 49136 pins
   check_layout: 6_final.odb, SLVT 6.4%, utilization 0.593
   FAIL 218 of 6268 clk port registers at slow lie over 30 ps from their mean 545.5 ps (worst mesh_rx.queue[2].slot[1].data[253]$_DFF_P_/CLK +40.5 ps)
   FAIL worst clock-pin slew at typical 81.6 ps, over 60 ps

The ECO stage's port-clock fix thus brought the port registers from
-48.4 / +51.4 ps to within +40.5 ps of their mean at SS (+30.8 ps at TT,
+25.4 ps at FF, ``make clock-report``), inside sign-off's 47.05 ps and
over the project's 30 ps, as on run 33. The project's slew target of
60 ps is missed at 47 clock-tree buffer inputs, the worst the SRAM clock
buffer's input at 81.6 ps; at the registers' clock pins, which sign-off
judges, the worst is 53.4 ps. ``make clock-report`` reads the SDC before
the parasitics and gave -7.5 ps of setup at SS on this database, which
sign-off's order does not see (below).

The final database (``make picture``):

.. image:: run34_final.png

6. Sign-off
===========

``signoff run signoff/naseberry_liq.toml -j 8 --record`` at commit
``41fba5f``, on the final database, in 232 minutes beside an own
``--only timing`` run:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 3225 s
           fail unlisted/shift: 3 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to port_reset.meta_n (reg_clk), rst_n (asynchronous) to core_reset.meta_n (clk), rst_n (asynchronous) to reg_port.core_reset_view.meta_n (reg_clk).
   PASS  slack        36 of 36 items passed, 4326 s
   FAIL  clocks       15 of 16 items passed, 11227 s
           fail port_skew/func/SS/clk: 0.047289 ns (at most 0.04705), mesh_rx.queue[2].slot[1].data[253]$_DFF_P_/CLK at 0.5489, mean 0.5016; 3 of 6280 port registers over
   SIGNOFF FAIL naseberry_liq (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, antenna, levels, faults, record

Setup is +9.8 ps at SS and hold +3.0 ps at FF (``runs/signoff.csv``;
the ``--only timing`` run read +6.7 and +7.8 ps of hold at SS and TT).
Power is 93.6 mW at TT. Both failures stand in ``signoff/pending``. The
port registers' spread is measured by sign-off against a mean of
501.6 ps, where the flow's own mean is 545.5 ps, so the ECO stage's 35 ps
bound did not keep the latest leaf inside 47.05 ps. The crossing entries
of the three reset synchronizers name ``func`` only; ``shift`` now times
``scan_en`` as an input, so sign-off searches them there too.

7. Not done or not checked
==========================

- ``make formal`` on this RTL: the four new tasks with the bank chosen at
  O3 pass (``prove_late`` and ``hold_late`` by PDR in 705 and 1,164 s,
  ``bmc_late`` 19 cycles, ``props_late`` 20), and the two broken copies of
  that choice fail them. ``hold`` (bank chosen at O0, allocations held
  back) timed out after 4,000 s again, which counts as a failure. At the
  reduced size a copy whose aged free count lags one cycle instead of two
  also passes, and the count's saturation at 7 is never reached with four
  rows a bank, so neither is shown to be needed there.
- The bench's twelve runs take 45 to 49 s together, over the 40 s that
  sign-off asks for, which slows gate simulation and the mutants.
- No sign-off run with the release bars, and the integration
  datasheet's generated tables and the release notes were not regenerated
  from this run.
- The run was started four times and stopped three: the first used the
  loop form that Icarus does not compile, the second's floorplan started
  above 53%, and the third was in the tree stage when the shift-mode SDC
  changed again, which is an input of every stage from synthesis on.
