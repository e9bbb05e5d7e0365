==================================================
Run 34: the repaired RTL on its own outline
==================================================

Run 34 lays out the RTL frozen at commit ``ac441c1``, which mends four
faults of the RTL of Release 1.0 (``4863b50``), with the flow of commit
``a7c0800``. Every OpenROAD step runs without address randomization,
placement, the tree stage and global routing on 4 threads and detailed
routing on 12. When this record was written it had been placed, and its
tree stage was running. Its picture after global placement:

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
after the tree stage's repair. The tree stage, routing, the ECO stage,
the hold trim, the finishing steps and the sign-off run remain.

6. Not done or not checked
==========================

- The late bank choice is checked by assertions in simulation only;
  ``make formal`` proves the allocation with the bank chosen at O0, and
  was not run on this RTL.
- The bench's twelve runs take 45 to 49 s together, over the 40 s that
  sign-off asks for, which slows gate simulation and the mutants.
- The run was started four times and stopped three: the first used the
  loop form that Icarus does not compile, the second's floorplan started
  above 53%, and the third was in the tree stage when the shift-mode SDC
  changed again, which is an input of every stage from synthesis on.
