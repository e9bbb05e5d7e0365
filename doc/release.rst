==========================================
Naseberry-LIQ release 1.0
==========================================

Release 1.0 is the block ``naseberry_liq``, the coherent-link isolation
and quarantine unit, as one flat hard block on ASAP7 reduced to seven
metal layers. Its figures come from run 33: the RTL of commit ``4863b50``
through the flow to GDS, and the whole sign-off run with the release bars
at commit ``97d75cd``.

1. Contents
===========

The release holds the items below.

.. table:: Release contents

   ==========================  ==============================================================
   Item                        Where
   ==========================  ==============================================================
   RTL                         ``rtl/``, frozen at ``4863b50``
   constraints                 ``constraints/naseberry_liq.sdc``, ``func`` and ``shift``
   flow                        ``Makefile``, ``flow/``, ``scripts/`` (``make gds``)
   hand-off views              ``make handoff`` into ``build/handoff``
   abstracts                   ``abstract/``: LEF, timing models at SS, TT and FF
   integration datasheet       Naseberry-LIQ integration datasheet
   sign-off configuration      ``signoff/``: locked limits, power settings, empty pending list
   run records                 ``runs/``, run 33 the release run
   ==========================  ==============================================================

2. Figures
==========

Sign-off's verdict on run 33 is SIGNOFF PASS with the release bars: 30
checks pass, and frozen, antenna, levels and faults have nothing to
judge. The main figures are listed below.

.. table:: Run 33 in sign-off

   =================================  =================================================
   Figure                             Run 33
   =================================  =================================================
   setup, ``func``, SS / TT / FF      +24.8 / +114.2 / +157.5 ps at 941 ps
   hold, both modes, SS / TT / FF     +5.5 / +3.8 / +2.6 ps
   slew, capacitance                  299.9 ps of 320 ps, 14.1 fF of 23.0 fF
   clock port spread, ``clk``         46.3 ps of 47.05 ps at SS
   clock-pin slew at TT               49.9 ps of 60 ps
   static IR drop, VDD / VSS          1.50% / 1.54% of 3%
   power at the workload, TT          90.3 mW, of which SRAMs 58.2 mW (estimate)
   die                                300.672 um by 190.080 um, 57,152 um2
   cells placed                       173,249
   DRC, LVS, routing                  pass (DRC on 124 of 620 windows)
   bench                              272.05 Gb/s each way, 7 cycles, 2,058 cycles
   =================================  =================================================

3. Open items
=============

The items below are open in this release.

- The project's own layout check fails on targets tighter than the
  specification's: 214 of 6,269 port registers lie over 30 ps from their
  mean at SS (sign-off's 47.05 ps passes), and one clock buffer's input
  reaches 66.1 ps of slew at TT (sign-off's 60 ps at the registers' clock
  pins passes). ``make signoff RELEASE=1`` therefore exits with an error.
- The SRAM timing is typical only, and the SRAM power is an estimate.
- The timing models carry the latest clock-to-output only, up to 299.0 ps
  later than the block's earliest output at SS.
- DRC ran on 124 of the die's 620 windows; no whole-die DRC.
- The release run reused the stages up to the ECO stage by content hash,
  and ran the sign-off step on its own; ``make signoff RELEASE=1`` was not
  run from a clean checkout in one go.
- One mutant survives (``ready_taken`` in ``liq_tracker``), and the
  bench's tag-generation check has known gaps.
