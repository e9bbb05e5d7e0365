===============================================================
Run 38: the mended flow in one invocation from a clean checkout
===============================================================

Run 37 laid the block out with the mends of ``a7b3c93`` to ``1e82c52``
in three invocations of one clean checkout, and its hand-off views
stopped at the ``func`` SDC before sign-off. Its databases were lost with
the machine before the hand-off fix of ``90bde23`` could run on them.
Run 38 lays the block out again, in one invocation of ``make gds`` from a
new clean checkout of commit ``e0ec090`` (the flow of run 37, the
hand-off fix, and corrected comments in ``flow/route.tcl`` and
``flow/clock_common.tcl``), at run 37's path and in its environment.

1. The clean checkout
=====================

The checkout is a clone of ``e0ec090`` at
``/var/cache/naseberry_liq/clean/nlq``, run under ``env -i`` with seven
variables (``HOME`` an empty folder of its own, ``LANG=C``, ``USER``,
``SHELL=/bin/sh``, ``TERM=dumb``, ``PATH``, ``PDK_ROOT`` and
``PYTHON_EXE``). Every stage ran at ``e0ec090`` in one invocation of
``make gds``, started at 19:50 on an empty ``build/``. No file of the
checkout was edited by hand.

The placed database is not run 37's: global placement ended at -624.0 ps
of setup at SS on ideal clocks (run 37: -638.3 ps) and placement repair
inserted 244 buffers (run 37: 247). The place stage's inputs and those of
the stages before it are unchanged in content since ``a7b3c93``, at which
run 37 placed, and the checkout's path and ``env -i`` command are run
37's; the machine is not. No second checkout was compared.

2. Figures
==========

.. table:: Stages (times on this machine, whose stages ran 1.3 to 1.9 times
   as long as run 37's; a CI rehearsal ran beside the placement and tree
   stages)

   ===================  ======================================================================
   Stage                Result
   ===================  ======================================================================
   synthesis            8.4 min
   placement            28.4 min global placement; 2 first stages moved in their chains;
                        worst -624.0 ps at SS on ideal clocks; repair inserted 244 buffers
   tree                 40.9 min; port leaves -10.3 to +46.1 ps of their target of 593.5 ps
                        after three rounds (163 leaves late, which the balance leaves as
                        they are); 6,527 tree cells held; setup repair -181.0 to -38.1 ps;
                        hold +7.2 ps after 1,214 scan, 2,770 port and 5,731 repair hold
                        buffers
   global routing       69.2 min (36.6 min of it pin access); 0 overflow, 35.98%, 2.033 m;
                        setup repaired to +10.19 ps, 1,044 hold buffers to +2.31 ps (hold
                        repair stalled at ``mesh_rx.queue[1].slot[1].data[170]`` SI)
   detailed routing     118.7 min on 12 threads, 0 violations after 9 iterations, 1.674 m,
                        2.368 M vias, 28.6 GB
   extraction           9 min; setup +0.6 ps (``link_rx_flit[30]``, an input port path into
                        a register clocked 83 ps before the port budget's latency), hold
                        -1.1 ps, no slew or capacitance pin over its limit (the SDC read
                        after the parasitics, as the stage reads it)
   trim                 21 min, in sign-off's order at SS, TT and FF: before, setup +6.96 ps,
                        hold -2.64 ps at FF (68 endpoints under 5 ps), clock pins at most
                        51.3 ps at TT (0 of 35,506 over 60 ps), port registers -13.29 to
                        +54.80 ps of the mean of all ``clk`` registers at SS; 0 setup and 0
                        clock-slew swaps, 48 hold swaps and 6 port swaps; after, setup
                        +6.96 ps, hold +5.05 ps (0 endpoints under 5 ps), port registers
                        -13.05 to +53.40 ps at SS, -11.50 to +37.55 at TT, -12.97 to +28.79
                        at FF (6,282 registers)
   ===================  ======================================================================

The trim's report (``reports/eco_trim.rpt``), its port pass:

.. code-block:: text

   port before: port registers at slow, mean 551.0 ps, -13.29 to +54.80 ps (6282 registers)
   mesh_rx.queue[1].slot[0].data[170]$_DFF_P_/CLK stays over the port target at slow: +44.93 ps
   mesh_rx.queue[2].slot[1].data[170]$_DFF_P_/CLK stays over the port target at slow: +52.97 ps
   mesh_rx.queue[2].slot[1].data[253]$_DFF_P_/CLK stays over the port target at slow: +52.95 ps
   mesh_rx.queue[2].slot[1].data[83]$_DFF_P_/CLK stays over the port target at slow: +46.54 ps
   mesh_rx.queue[2].slot[1].data[92]$_DFF_P_/CLK stays over the port target at slow: +46.15 ps
   port swaps: 6
   port after: port registers at slow, mean 550.8 ps, -13.05 to +53.40 ps (6282 registers)
   after: setup 6.96 ps, hold 5.05 ps, 0 endpoints under 5.0 ps of hold

The latest port registers at SS are 53.40 ps after the mean, over the
specification's 47.05 ps, on ``mesh_rx`` queue entries whose leaves the
tree stage's port balance found late (up to +46.1 ps of its target on
placement parasitics) and left as they were, since that balance only
delays early leaves. The trim's threshold swaps moved them by at most
7.6 ps. By the flow's own figures this layout misses the port-register
spread at SS; sign-off has not judged it.

The routed database after the trim (``make picture``):

.. image:: run38_route.png

3. Not done or not checked
==========================

- ``make gds`` ended with the finishing steps (fill, final database, GDS;
  28 min, 5.6 hours after it started); the hand-off views, the project's
  own checks and the sign-off run of ``make signoff`` have not run. The seven items
  of ``signoff/pending`` stay listed, and the clocks item that the
  ``dd3c294`` report did not print has not been named.
- The figures above are the flow's own extraction and timing, without
  the finishing steps' metal fill; the final database's timing and
  sign-off's figures have not been read.
- On this machine the stages to the trim took 5.1 hours, and run 35's
  sign-off run took 247 minutes on an earlier one: ``make signoff`` from
  an empty ``build/`` takes longer than eight hours here.
- The port registers' spread at SS (+53.40 ps by the flow's figure) is
  a miss that the tree stage's port balance leaves to later steps: it
  brings early leaves to its target and leaves late ones as they are.
