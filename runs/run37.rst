==================================================
Run 37: margins instead of a re-route, from a clean checkout
==================================================

``make signoff`` from a clean checkout of commit ``dd3c294`` failed
sign-off on setup (-89.5 ps at SS), slew (328.5 ps against 320 ps), hold
(-0.64 ps at FF), the port registers' clock spread (67.9 ps against 47.05
ps) and clock-pin slew (63.8 ps against 60 ps at TT), and on one clocks
item whose figure was not reported. Every miss sat at a pin or endpoint
that the flow had closed to the limit itself, or that a later step moved
after it was closed: the ECO stage repaired setup to 0 ps and slew to 95%
of the limit on its own extraction and then routed every net again, the
tree stage's repair could give tree buffers other thresholds after the
port balance, and the port-register query missed each scan chain's first
flop. Run 37 lays the block out with those causes mended, from a clean
checkout at another path and in another environment.

1. Mends
========

.. table:: Mends and their commits

   ==========  ==========================================================================
   Commit      Mend
   ==========  ==========================================================================
   ``a7b3c93`` every repair keeps 15% of the slew limit, 10% of the capacitance limit,
               10 ps of setup and 10 ps of hold (``flow/config.mk``); the tree's cells
               are held (dont_touch) from the tree stage's repair on; tree buffers grow
               above 45 ps at SS (was 50); each synchronizer's first stage is stitched
               into the chain just ahead of its second stage at placement
   ``8500a5f`` the Makefile exports ``FLOW_HOME`` (a clean environment without it
               stopped the kit step)
   ``bd00c4b`` trim: releases the held tree, gives a clock net's driver its SLVT twin
               where its clock pins reach 55 ps at TT, aims hold at 5 ps (was 3), and
               falls back to LVT twins on a hold path's data side
   ``0da1b85`` clock gates are released before global routing's repair, whose
               ``repair_design`` stopped on a held gate's enable (RSZ-3006)
   ``1e82c52`` no ECO repair or re-route after detailed routing: the eco stage
               extracts the detailed router's database and the trim works on it; the
               trim retries an endpoint that a swap raised but left under its hold
               target. The ECO scripts move to ``eco/``, outside the build.
   ==========  ==========================================================================

The port-register query counting SI as well as D (``40c75e9``) and the
fixed-length link and environment for every OpenROAD step (``25dbdc2``)
came before this run.

2. The clean checkout
=====================

The checkout is a clone at ``/var/cache/naseberry_liq/clean/nlq``, whose
path differs in length from the working checkout's, run under ``env -i``
with seven variables (``HOME`` an empty folder of its own, ``LANG=C``,
``USER``, ``SHELL=/bin/sh``, ``TERM=dumb``, ``PATH`` and ``PDK_ROOT``,
``PYTHON_EXE``). Its stages were built in three invocations, because the
mends above landed while it ran: ``make route`` at ``a7b3c93``, stopped
at global routing by RSZ-3006; ``make route`` at ``0da1b85`` (the stages
up to the tree were unchanged by content and kept); ``make signoff`` at
``1e82c52`` (the stages up to detailed routing unchanged and kept). No
file of the checkout was edited by hand; ``git status`` is clean.

3. Figures
==========

.. table:: Stages (all times on this machine)

   ===================  ======================================================================
   Stage                Result
   ===================  ======================================================================
   synthesis            5.5 min
   placement            21.4 min global placement; 2 first stages moved in their chains;
                        worst -638.3 ps at SS on ideal clocks, all of the worst on
                        ``scan_en``, whose setup the tree stage sets false; repair
                        inserted 247 buffers at the 15% slew margin
   tree                 25.6 min; port leaves -11.8 to +43.0 ps of their target; 6,273 tree
                        cells held; setup repair -222.7 to -92.4 ps (2% of the failing
                        endpoints, 200 iterations); hold +7.0 ps after 1,292 scan, 3,166
                        port and 4,807 repair hold buffers
   global routing       40.6 min (20 min of it pin access); 0 overflow, 35.85%, 2.028 m;
                        setup repaired to +10.18 ps (160 endpoints under the margin), 1,030
                        hold buffers to +10.0 ps
   detailed routing     64.1 min on 12 threads, 0 violations, 1.667 m, 2.362 M vias,
                        29.7 GB
   extraction           setup +31.0 ps, hold -16.2 ps (timed with the SDC read before the
                        parasitics, as the stage reads it), no slew or capacitance pin over
                        its limit
   trim                 in sign-off's order at SS, TT and FF: before, setup +19.57 ps, hold
                        -1.97 ps at FF (59 endpoints under 5 ps), clock pins at most 54.0 ps
                        at TT (0 of 35,506 over 60 ps), port registers -22.05 to +42.96 ps of
                        the mean of all ``clk`` registers at SS; 0 setup and 0 clock-slew
                        swaps, 59 hold swaps and 1 port swap; after, setup +11.77 ps, hold
                        +4.88 ps (1 endpoint under 5 ps, which no swap raises), port
                        registers -22.04 to +37.52 ps at SS, -12.09 to +29.20 at TT, -8.84
                        to +25.97 at FF (6,283 registers)
   ===================  ======================================================================

The trim's report (``reports/eco_trim.rpt``):

.. code-block:: text

   hold before: setup 19.57 ps, hold -1.97 ps, 59 endpoints under 5.0 ps of hold
   no swap raises link_tx.o2_flit[192]$_DFF_P_/SI (4.88 ps)
   hold swaps: 59
   port before: port registers at slow, mean 533.0 ps, -22.05 to +42.96 ps (6283 registers)
   port swaps: 1
   port after: port registers at slow, mean 533.0 ps, -22.04 to +37.52 ps (6283 registers)
   after: setup 11.77 ps, hold 4.88 ps, 1 endpoints under 5.0 ps of hold

The same extraction and trim, run by hand on a copy of the detailed
router's database before the trim's retry (commit ``0da1b85``'s trim),
left hold at +0.10 ps with 15 endpoints under 5 ps, each tried once;
that result led to the retry of ``1e82c52``.

The routed database after the trim (``make picture``):

.. image:: run37_route.png

4. Not done or not checked
==========================

- The finishing steps, the hand-off views, the project's own checks and
  the sign-off run of ``make signoff`` had not ended when this record was
  written; the seven items of ``signoff/pending`` stay listed until a
  sign-off run shows them passing, and the clocks item that the
  ``dd3c294`` report did not print has not been named yet.
- The figures above are the flow's own extraction and timing, without
  the finishing steps' metal fill, which cost 0.7 ps of hold at FF on run
  31; sign-off's have not been read.
- ``make signoff`` ran in three invocations, not in one go; the stages
  that a later invocation kept had the same inputs by content.
- Only placement was compared between two checkouts (run 36); run 37 was
  not repeated in a second checkout.
- The comments of ``flow/route.tcl`` and ``flow/clock_common.tcl`` still
  name the ECO stage's repair among those that the tree's hold serves;
  editing them changes the stages' inputs and would lay the block out
  again from the tree stage.
- Run 37's databases were lost with the machine before its finishing
  steps, hand-off views and sign-off ran; run 38 lays the same flow out
  again.
