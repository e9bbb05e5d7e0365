==========================================
Naseberry-LIQ release 1.1
==========================================

Release 1.1 is the block ``naseberry_liq``, the coherent-link isolation
and quarantine unit, as one flat hard block on ASAP7 reduced to seven
metal layers. It replaces release 1.0, whose RTL (commit ``4863b50``) had
four faults. Its figures come from run 35: the RTL of commit ``ac441c1``
through the flow to GDS, and the whole sign-off run at commit
``21c2cf5``.

1. Changes from release 1.0
===========================

Each RTL change below has its own bench run, which fails on the RTL of
release 1.0.

.. list-table:: RTL changes
   :header-rows: 1

   * - Fault of release 1.0
     - Behaviour now
     - Bench run
   * - register write lost at a core reset
     - no ``reg_ack`` during a core reset or two cycles after it; an access
       that the reset cut short is performed again (interface
       specification, section 1.2)
     - ``resets``
   * - offered error response changes
     - an offered RSP flit stays unchanged until it is taken
     - ``blocked``
   * - RSP credits all taken by error completions
     - error completions wait while an RSP message has its turn on the RSP
       credits (interface specification, section 5.2)
     - ``mesh_share``
   * - snoop stream below one flit per cycle
     - header-only snoop answers out of order keep one flit per cycle
     - ``workload``

``scan_en`` is timed in the ``shift`` mode against both clocks (the
integration datasheet, section 8, gives the window), and the block has a
new outline (301.104 um by 190.080 um).

2. Contents
===========

.. table:: Release contents

   ==========================  ==============================================================
   Item                        Where
   ==========================  ==============================================================
   RTL                         ``rtl/``, frozen at ``ac441c1``
   constraints                 ``constraints/naseberry_liq.sdc``, ``func`` and ``shift``
   flow                        ``Makefile``, ``flow/``, ``scripts/`` (``make gds``)
   hand-off views              ``make handoff`` into ``build/handoff``
   abstracts                   ``abstract/``: LEF, timing models at SS, TT and FF
   integration datasheet       Naseberry-LIQ integration datasheet
   sign-off configuration      ``signoff/``: locked limits, power settings, pending list
   run records                 ``runs/``, run 35 the release run
   ==========================  ==============================================================

3. Figures
==========

Sign-off's verdict on run 35 is SIGNOFF PASS: 29 checks pass, and
frozen, antenna, levels and faults have nothing to judge. The main
figures are listed below.

.. table:: Run 35 in sign-off

   =================================  =================================================
   Figure                             Run 35
   =================================  =================================================
   setup, ``func``, SS / TT / FF      +10.2 / +101.6 / +150.8 ps at 941 ps
   hold, both modes, SS / TT / FF     +6.7 / +7.8 / +3.0 ps
   clock port spread, ``clk``         40.4 ps of 47.05 ps at SS
   clock-pin slew at TT               53.4 ps of 60 ps
   static IR drop, VDD / VSS          1.50% / 1.60% of 3%
   power at the workload, TT          93.6 mW, of which SRAMs 58.2 mW (estimate)
   die                                301.104 um by 190.080 um, 57,234 um2
   cells placed                       176,912
   DRC, LVS, routing                  pass (DRC on 124 of 620 windows)
   bench                              272.05 Gb/s each way, 7 cycles, 2,058 cycles
   =================================  =================================================

4. Open items
=============

The items below are open in this release.

- No sign-off run with the release bars (``--release``) was made on run
  35. The whole run, with ``--record``, had an empty pending list.
- The project's own layout check fails on targets tighter than the
  specification's: 204 of 6,268 port registers lie over 30 ps from the
  port registers' own mean at SS (sign-off's 47.05 ps from the mean of
  all registers passes), and the SRAM clock buffer's input reaches
  81.6 ps of slew at TT (sign-off's 60 ps at the registers' clock pins
  passes).
- The SRAM timing is typical only, and the SRAM power is an estimate.
- The timing models carry the latest clock-to-output only, up to 313.2 ps
  later than the block's earliest output at SS.
- DRC ran on the windows that sign-off draws, not on the whole die.
- The release is not signed off. ``make signoff`` from a clean checkout
  of commit ``dd3c294`` laid out another block, since the flow's global
  placement then depended on the checkout's path and environment, and
  that block failed sign-off: setup -89.5 ps at SS, two pins at 328.5 ps
  of slew against 320 ps, hold -0.64 ps at FF, one port register 67.9 ps
  from the mean clock arrival at SS against 47.05 ps, and one clock pin at
  63.8 ps of slew at TT. These misses stand in the sign-off pending list.
  Release 1.1's views are run 35's, which that rebuild does not
  reproduce.
- Two mutants survive (``ready_taken`` in ``liq_tracker`` and
  ``reg_port.stale`` held at 0), and the bench's tag-generation check has
  known gaps. The bench's twelve runs take over the 40 s that sign-off
  asks for.
- ``make formal``'s unbounded proof of held-back allocations with the
  bank chosen at O0 times out.
