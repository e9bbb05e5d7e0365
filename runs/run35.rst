==================================================
Run 35: run 34's routed result and the port pass
==================================================

Run 35 takes run 34's database after the ECO stage (RTL frozen at
``ac441c1``, flow of commit ``a7c0800``, ECO stage of commit ``3a702b6``;
Run 34: the repaired RTL on its own outline) and runs the hold trim of
commit ``73d1ac7``, the finishing steps, the hand-off views and the whole
sign-off. The stages up to the ECO stage were reused by content hash; only
the trim stage's inputs changed. It mends the two items on which run 34's
sign-off failed.

1. What run 34's sign-off failed on
===================================

- ``clocks``, ``port_skew/func/SS/clk``: 47.29 ps against 47.05 ps, 3 of
  6,280 port registers over, the latest
  ``mesh_rx.queue[2].slot[1].data[253]`` at 548.9 ps against a mean of
  501.6 ps. Sign-off's mean is that of all 35,187 ``clk`` registers, each
  latency taken midway between its early and late arrival, with clock
  gates and SRAMs left out (the clock-arrival helper that the SDC sources
  computes the same mean). The ECO stage's leaf fix measures the port
  registers against their own mean, 545.5 ps on run 34's final database,
  and moves only leaves over 35 ps from it, so the late end stayed just
  over sign-off's limit.
- ``crossings``, ``unlisted/shift``: the three reset synchronizers had
  ``[[crossing]]`` entries for ``func`` only. Shift mode times
  ``scan_en`` as an input since run 34, and the crossing search takes an
  untied ``scan_en`` as 0, so it searched their functional D paths in
  ``shift`` too.

2. Mends
========

- ``signoff/naseberry_liq.toml`` gives the reset synchronizers a
  ``[[crossing]]`` entry of their own with ``modes = ["shift"]`` (commit
  ``c6f45a5``). ``signoff run ... --only crossings`` on run 34's final
  database passed 8 of 8 items in 347 s.
- The hold trim (``flow/eco_trim.tcl``, commit ``73d1ac7``) has a port
  pass after its hold pass. It takes the mean of sign-off's clock-arrival helper at SS,
  TT and FF and the flow's port registers (6,268), and each register
  later than 42.05 ps (the limit less 5 ps for the fill and sign-off's
  extraction) at any corner gets SLVT twins on the clock buffers between
  it and its clock gate, leaf first. A swap stays when it makes the
  register earlier and leaves the worst setup, the worst hold and the
  count under the hold target no worse.

3. Hold trim
============

The trim's report (``eco_trim.rpt``), port pass and end:

.. code-block:: text

   eco_trim: port before: setup 9.77 ps, hold 3.03 ps, 0 endpoints under 3.0 ps of hold
   eco_trim: port before: port registers at slow, mean 501.6 ps, -27.11 to +47.29 ps (6268 registers)
   eco_trim: port before: port registers at typical, mean 372.5 ps, -12.86 to +34.63 ps (6268 registers)
   eco_trim: port before: port registers at fast, mean 299.0 ps, -13.39 to +27.63 ps (6268 registers)
   eco_trim: clkbuf_1_0__f_mesh_rx.queue[1].slot[3].entry_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: mesh_rx.queue[1].slot[3].data[135]$_DFF_P_/CLK at slow +42.10 -> +35.00 ps
   eco_trim: clkbuf_1_0__f_mesh_rx.queue[2].slot[1].entry_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: mesh_rx.queue[2].slot[1].data[170]$_DFF_P_/CLK at slow +47.05 -> +39.39 ps
   eco_trim: port swaps: 2
   eco_trim: port after: port registers at slow, mean 501.6 ps, -27.05 to +40.37 ps (6268 registers)
   eco_trim: port after: port registers at typical, mean 372.4 ps, -12.83 to +29.86 ps (6268 registers)
   eco_trim: port after: port registers at fast, mean 299.0 ps, -13.37 to +27.65 ps (6268 registers)
   eco_trim: after: setup 9.77 ps, hold 3.03 ps, 0 endpoints under 3.0 ps of hold

The pass read the same spread as sign-off on run 34 (+47.29, +34.63 and
+27.63 ps at SS, TT and FF). Its setup pass and hold pass made the same
4 and 9 swaps as in run 34. The trim took 14.6 minutes.

4. Finishing and the project's layout check
===========================================

The finishing steps took 18 minutes. ``make check-layout`` on the final
database and its extraction:

.. code-block:: text

   check_layout: 6268 clk port registers at slow, mean 545.2 ps, worst -39.0 ps (link_tx.link_tx_flit[185]$_DFF_P_/CLK)
   check_layout: 6268 clk port registers at fast, mean 322.1 ps, worst +25.5 ps (mesh_rx.queue[2].slot[5].data[92]$_DFF_P_/CLK)
   check_layout: worst clock-pin slew at typical 81.6 ps (sram_clock_buffer_1/A) over 49136 pins
   check_layout: 6_final.odb, SLVT 6.4%, utilization 0.593
   FAIL 204 of 6268 clk port registers at slow lie over 30 ps from their mean 545.2 ps (worst link_tx.link_tx_flit[185]$_DFF_P_/CLK -39.0 ps)
   FAIL worst clock-pin slew at typical 81.6 ps, over 60 ps

This check measures against the port registers' own mean and the latest
rising arrival, and holds them to the project's 30 ps: 204 registers are
over it (218 on run 34). The worst clock-pin slew at typical is run 34's,
81.6 ps at the SRAM clock buffer's input; this check does not count the
pins over 60 ps.

The final database (``make picture``):

.. image:: run35_final.png

5. Sign-off
===========

``signoff run signoff/naseberry_liq.toml -j 12 --record`` at commit
``21c2cf5``, on the final database, in 247 minutes. Beside it ran a CI
rehearsal from a clean clone, the scan shift simulation and read-only
checks of the hand-off views:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 3816 s
   PASS  slack        36 of 36 items passed, 4827 s
   PASS  clocks       16 of 16 items passed, 12684 s
   PASS  routing      7 of 7 items passed, 14802 s
   SIGNOFF PASS naseberry_liq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +10.2 ps at SS, +101.6 ps at TT and +150.8 ps at FF in
``func``; hold is +6.7, +7.8 and +3.0 ps at SS, TT and FF in both modes.
The port registers' spread is 40.4 ps at SS
(``mesh_rx.queue[2].slot[1].data[78]``, mean 501.6 ps), 29.9 ps at TT
and 27.6 ps at FF, 0 of 6,280 over 47.05 ps. Clock-pin slew is 53.4 ps
at TT, IR drop 1.50% and 1.60%, power 93.6 mW at TT. ``runs/signoff.csv`` was recorded by this run.

6. Not done or not checked
==========================

- No sign-off run with the release bars (``--release``).
- The tree stage's repair, which moves port registers off their balance,
  and the ECO stage's port reference are unchanged; the trim's port pass
  mends their result on this database only.
- ``make formal``, the bench's time over 40 s, the two surviving mutants
  and the rest of README's open items are as in run 34.
