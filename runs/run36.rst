==================================================
Run 36: a clean rebuild, and the environment
==================================================

``make signoff`` from a clean checkout of commit ``dd3c294`` failed
sign-off on items that run 35, laid out in this checkout, had passed:
setup -89.5 ps at SS, two pins at 328.5 and 324.1 ps of slew against
320 ps, hold -0.64 ps at FF, one port register 67.9 ps from the mean
clock arrival at SS against 47.05 ps, and one clock pin at 63.8 ps of
slew at TT. The cell names in that report (``wire43140``) and the figures
show another layout. Run 36 rebuilds the block from clean checkouts on
this machine to find where such layouts part, and takes one rebuild of
the mended flow as far as the session allowed.

1. Where clean checkouts part
=============================

Three checkouts of the same commit ran ``make place`` (synthesis,
floorplan and global placement, 4 threads, no address randomization):

.. table:: Checkouts compared

   ====  ================================================  ==============================================
   Name  Path                                              Environment
   ====  ================================================  ==============================================
   A     ``/work/main``                                    this machine's shell
   B     ``/tmp/nlq_b``                                    ``env -i`` with eight variables, HOME empty
   C     ``/tmp/nlq_c``, as long as A's                    as A
   ====  ================================================  ==============================================

The synthesized netlists of A and B were equal except for the source
paths in their attributes. The floorplan, the placement without I/O and
the pin placement held the same cells, masters and places. Global
placement then parted in its first iteration, on the same netlist:

.. code-block:: text

   A: [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00123895 HPWL: 1281854488
   B: [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00122879 HPWL: 1281838773

A's placed database held 168,526 instances and B's 167,402. C's placed
database was A's byte for byte. The global placer follows the order of
objects in memory, and the environment's size and the lengths of the
paths that the tools are given move that order even without address
randomization. A's tree stage then printed the balance figures of run 34,
which was laid out in this checkout on an earlier machine, to the last
digit:

.. code-block:: text

   clock balance round 3: 526 branches, target 571.8 ps, branch means 549.8 to 583.8 ps

A clean checkout elsewhere therefore lays out a block that no run here had
seen, and that block met neither the setup nor the slew margin that run
35 had.

2. Mends
========

- The Makefile runs every ORFS step from a link of fixed length to the
  checkout (``/tmp/naseberry-liq-`` and 16 hex digits of a hash of its
  path), under ``env -i`` with a fixed path, home, language and Python.
  Two checkouts, ``/tmp/n1`` in this shell and
  ``/var/tmp/a/much/longer/checkout/path/n2`` under ``env -i`` with
  another environment, then wrote the same placed database (SHA-1
  ``80d3dac5``). Routing and the later stages were not compared.
- The flow's port-register query counted registers whose D pin a port
  reaches. Func mode times ``scan_in`` into each chain's first flop at SI
  against the scan ports' budget, so sign-off counts that flop too; the
  clean checkout's port miss, ``link_tx.o5_flit[174]``, lies on no
  functional port path. The query now counts SI as well: 12 more
  registers on the placement of the mended flow, 13 on A's. The tree
  stage's port balance, the ECO stage's port fix and the hold trim's port
  pass read the same query.
- The ECO stage's slew repair keeps 5% of the limit in hand for the
  re-route that follows it.

The setup margin of the ECO stage is unchanged (section 4).

3. The mended flow's rebuild
============================

The mended flow ran from a clean checkout (``/tmp/n1``, commit
``25dbdc2``, which adds the fixed environment, with the port-register query and the ECO
stage's slew margin), beside two CI rehearsals, one during the tree
stage and global routing and one during the ECO stage. Its global placement
read -308.9 ps (TNS -20,606 ns) at SS with ideal clocks on placement
parasitics (``make report-timing``), against run 34's -219.9 ps (TNS
-14,452 ns) for the same netlist: the draw is worse at this point.

The tree stage took 23 minutes. Its port balance and repair:

.. code-block:: text

   clock balance round 3: 523 branches, target 598.3 ps, branch means 575.3 to 610.9 ps
   clock port round 3: target 588.3 ps, leaf offsets -10.8 to 32.8 ps, 9 early, 182 late
   worst slack max -109.5
   worst slack min 2.1

Run 34's port round had left leaf offsets up to 54.1 ps; this one ends at
32.8 ps. The scan-hold round put 640 buffers on 571 scan inputs, the
port-hold round 2,389 on 2,198 data pins and the repair 1,432 hold
buffers (run 34: 606, 2,153 and 3,907).

Global routing took 35 minutes without overflow (35.8% of the resources,
2.02 m of wire). Its repair met setup (+1.2 ps) and added 741 hold
buffers, for +5.0 ps of hold on its estimate.

.. image:: run36_tree.png

Detailed routing on 12 threads was clean after its eighth pass, in 64
minutes at a peak of 29.8 GB: 1.664 m of wire and 2.350 M vias (run 34:
106 minutes beside a formal run, 1.676 m, 2.349 M).

.. image:: run36_route.png

The ECO stage then stopped in its first line:

.. code-block:: text

   Error: eco.tcl, 16 can't read "::env(ECO_INPUT)": no such variable

The Makefile had exported the stage's input database and edits file
through the environment, which the fixed environment no longer passes on.
They now go on the ORFS command line with the other settings (commit
``997bd31``), and the ECO stage was started again on the same routed
database. Its first session,
on its own extraction:

.. code-block:: text

   before: setup -0.3 ps (TNS -0.0 ns), hold -12.9 ps, slew pins 0, capacitance pins 0
   chains: 4 first stages moved before their second stages
   port clocks: mean 575.5 ps at SS, registers -47.0 to +36.8 ps
   port clocks: 6 delay buffers, 5 tree buffers to SLVT
   hold: 56 input-port registers get 16.0 ps of hold uncertainty
   repaired: setup 2.5 ps (TNS 0.0 ns), hold 3.2 ps, slew pins 0, capacitance pins 0
   cells 518 added (fillers out), 1049 nets to reroute

Run 34's ECO stage had read setup -1.7 ps, hold -12.5 ps and port
registers -48.4 to +51.4 ps at the same point, and +2.7 ps and +3.3 ps
after its repair, with 731 cells added.

4. Open
=======

- The ECO stage, the hold trim, the finishing steps and sign-off had not
  ended on this rebuild when the session's results were written, so no
  sign-off figure of the mended flow exists. Its ECO stage repairs setup
  to 0 ps before it routes the whole block again, which moved paths by up
  to 45 ps in runs 32 and 34.
- Only placement was compared between checkouts under the fixed
  environment; whether the tree, the routers and the ECO stage also
  repeat there is not shown.
- The draw of the mended flow is not run 35's, so run 35's sign-off says
  nothing of it.
