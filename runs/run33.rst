================================================
Run 33: run 31's routed result and the hold trim
================================================

Run 33 is run 31's ECO result through the hold trim of commit ``a7c80d1``
and the finishing steps. The stages up to the ECO stage are run 31's,
unchanged by content, so their results were reused. The trim ran on 6
threads without address randomization. Its picture after the finishing
steps:

.. image:: run33_final.png

1. The hold trim
================

Run 31 missed hold by 0.57 ps at FF on one input path, and every repair
that adds cells also needs the whole database routed again, which moved
run 32's slacks by up to 40 ps. The trim changes no wire. It swaps
buffers and inverters of the capture clock from LVT to SLVT, whose cells
have the same outline and pin shapes in the kit, so the capture clock of
a hold-critical register arrives earlier. The session reads the ECO
stage's extraction before the SDC and times SS, TT and FF in the
constraints' flow mode, as the ECO stage does, with the scan enable's
setup left out.

For every endpoint under 3 ps, worst first, the trim takes the first cell
on its clock path, leaf first, whose swap raises the endpoint's slack and
leaves the design's worst hold, its count of endpoints under 3 ps and its
worst setup no worse. The 3 ps target covers the metal fill of the
finishing steps, which the ECO stage's extraction lacks. Run 31's worst
endpoint read +0.09 ps in this session and -0.57 ps in sign-off.

.. code-block:: text

   eco_trim: before: setup 24.82 ps, hold 0.09 ps, 25 endpoints under 3.0 ps of hold
   eco_trim: clkbuf_leaf_4_mesh_rx.queue[1].slot[1].entry_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: mesh_rx.queue[1].slot[1].data[12]$_DFF_P_/D 0.09 -> 3.25 ps
   eco_trim: clock_port_18 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: mesh_rx.queue[2].slot[4].data[0]$_DFF_P_/D 0.68 -> 4.36 ps
   eco_trim: clock_port_172 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: mesh_tx.offer_error$_SDFF_PN0_/D 0.93 -> 3.64 ps
   ...
   eco_trim: swaps: 22
   eco_trim: after: setup 24.82 ps, hold 2.72 ps, 1 endpoints under 3.0 ps of hold

The 22 swaps are leaf buffers of the receive queues' entry clocks, the
port registers' own clock buffers (``clock_port_*``) and one SRAM clock
buffer. The one endpoint left under 3 ps is ``sequencer.fenced[11]``,
raised from 1.55 to 2.72 ps.

2. Timing of the final database
===============================

Before the sign-off run, one session per corner timed the final database
in ``func`` mode with its own extraction, read before and after the SDC
as sign-off reads them:

.. table:: Run 33's final database, one corner a session (``func``)

   ======  ===========  ==========
   Corner  Setup        Hold
   ======  ===========  ==========
   SS      +24.8 ps     +5.52 ps
   TT      +114.2 ps    +3.75 ps
   FF      +157.5 ps    +2.62 ps
   ======  ===========  ==========

The same session on run 31's final database read -0.570 ps of hold at FF,
sign-off's figure to the femtosecond.

3. Sign-off
===========

The sign-off step of ``make signoff RELEASE=1`` (``signoff run
signoff/naseberry_liq.toml -j 8 --release``) ran on the final database at
commit ``97d75cd`` in 129 minutes, with ``make own-checks`` and a CI
rehearsal beside it. Sign-off refuses ``--record`` with ``--release``,
so its record check compared the run's figures with run 31's in
``runs/signoff.csv`` and passed (23 of 23 within 2%).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3103 s
   PASS  clocks       16 of 16 items passed, 6564 s
   PASS  lvs          7 of 7 items passed, 6782 s
   PASS  ir           2 of 2 items passed, 7007 s
   PASS  routing      7 of 7 items passed, 7739 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS naseberry_liq: 30 passed; not applicable: frozen, antenna, levels, faults

.. table:: Runs 31 and 33 in sign-off

   ==================================  ====================  ====================
   Figure                              Run 31                Run 33
   ==================================  ====================  ====================
   setup, func, SS / TT / FF (ps)      +24.8/+113.5/+156.9   +24.8/+114.2/+157.5
   hold, SS / TT / FF (ps)             +3.1/+0.5/-0.6        +5.5/+3.8/+2.6
   port spread, clk, SS (ps)           46.3                  46.3
   clock-pin slew, TT (ps)             49.9                  49.9
   IR drop VDD / VSS                   1.50% / 1.54%         1.50% / 1.54%
   power, TT (mW)                      90.3                  90.3
   cells placed                        173,249               173,249
   verdict                             FAIL (slack)          PASS (release)
   ==================================  ====================  ====================

``make own-checks``: ``check-gds``, ``scan-shift`` (16 chains, 4,792
cycles), ``xcheck`` and ``handoff-check`` pass with their negative cases.
``make check-layout`` fails on the project's targets, tighter than
sign-off's, as on run 31: 214 of 6,269 port registers over 30 ps from
their mean at SS (worst +46.1 ps, ``mesh_rx.queue[0].ready``), and 66.1 ps
of slew at TT on ``clock_port_225/A``.

4. Not done
===========

- The trim does not bound its effect on the port spread, which sign-off's
  clocks check judges (46.3 ps of 47.05 ps at SS on run 31). It only
  moves late registers earlier.
- ``shift`` mode was not timed by the trim. Sign-off times it.
- The trim takes the kit's LVT and SLVT cells to have the same outline and
  pins, and does not check it. The one master that it swapped,
  ``BUFx8_ASAP7_75t_L``, differs from ``BUFx8_ASAP7_75t_SL`` in the kit's
  LEF only by name and threshold-voltage layers.
- ``runs/signoff.csv`` keeps run 31's figures, within 2% of run 33's.
- DRC ran on 124 of the die's 620 windows, as drawn by the tool; no
  whole-die DRC.
