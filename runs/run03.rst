==========================================
Run 03: registered tracker commit
==========================================

Run 03 took the RTL with the tracker's state written a cycle after its
commit, ``RANGES`` = 16, through synthesis, floorplan and timing-driven
global placement at 941 ps (``make place``, eight threads). The scan
enable had its own buffer tree, built by location before placement.

1. Results
==========

The functional-mode figures come from ``make report-timing``
(``flow/report_timing.tcl``), a timing session of the placed database with
the sign-off SDC in ``func`` mode (slow corner, placement parasitics). The flow's own report times the scan enable as a free input
and is listed for completeness.

.. table:: Run 03 against run 01

   ==============================  ==================  ==================
   Figure                          Run 01              Run 03
   ==============================  ==================  ==================
   ``RANGES``                      32                  16
   die (um)                        306.3 x 193.1       295.3 x 186.3
   cells after placement           176,790             156,821
   utilization after placement     54.6%               55.4%
   worst setup slack, clk group    -407.3 ps           -207.1 ps (func)
   total negative slack            -4,738 ns (flow)    -194.6 ns (func)
   worst hold slack, FF            -8.5 ps             -8.4 ps
   SLVT share                      9.4%                5.9%
   global placement time           60 min              13 min
   ==============================  ==================  ==================

The tool's own lines:

.. code-block:: text

   worst slack max -207.14
   tns max -194635.47
   req_tracker.u_tracker.unsent_any$_SDFF_PN0_/D  889.37 1096.51 -207.14 (VIOLATED)
   mesh_tx.i5_class[1]$_SDFF_PN0_/D               889.38 1082.57 -193.19 (VIOLATED)
   mesh_rx.out_flit[196]$_DFF_P_/D                872.84 1057.32 -184.48 (VIOLATED)
   3_3_place_gp                     787           2962 f11fbd0588f75aa6ee0a

.. image:: run03_placed.png

2. Diagnosis
============

The commit register took the request tracker's commit path off the top
of the list: the path that missed by 407 ps in run 01 is no longer among
the worst. Three groups now limit the clock:

- ``unsent_any``, which ORs the unsent bits of 1,024 entries after the
  pending commit and the allocation are applied (-207 ps);
- the inbound I5 class and queue write in ``liq_mesh_tx`` (-193 ps);
- the O0 issue mux into ``mesh_rx.out_flit`` (-184 ps).

The held scan-enable tree cut global placement from 60 to 13 minutes.
Built at the initial placement, its leaves end up spread once the cells
move, so in the flow's own view, where ``scan_en`` is a free input with a
282 ps delay, its leaves reach a 1.27 ns slew. Sign-off holds ``scan_en``
at 0 in ``func`` and times it at 10 ns in ``shift``, and the tree is
freed for sizing after global placement, so this does not bind; it is
rebuilt by location after placement in a later run.

3. Fix that follows
===================

The next RTL change keeps a count of unsent entries per bank instead of
the OR over all entries, registers the I5 class decode ahead of the queue
write, and moves the O0 message select one stage earlier. Worst slack
stays about four times the 47 ps allowed, so placement within 5% of the
period is open.
