==========================================
Naseberry-LIQ integration datasheet
==========================================

Naseberry-LIQ is delivered to die integration as one flat hard block on
ASAP7, routed on M1 to M7. It runs its core on ``clk`` at 941 ps and its
register port on ``reg_clk`` at 4 ns, and it holds ten SRAM macros.

The hand-off views, and the LEF and timing models under ``abstract/``, come
from run 35, the final layout.

Run 35 passes the whole sign-off run (SIGNOFF PASS, commit ``21c2cf5``).
No run with the release bars was made on it. The block is not signed off,
because ``make signoff`` from a clean checkout of commit ``dd3c294`` laid
out another block, which failed sign-off on setup, hold, slew, the port
registers' clock spread and clock-pin slew. The views described here are
run 35's, which that rebuild does not reproduce.

Run 35 is run 34's layout of the RTL frozen at ``ac441c1``, with the flow
of commit ``a7c0800`` on its own outline, after run 34's ECO stage, which
repairs the routed database and routes it again in full. The hold trim of
commit ``73d1ac7`` then gives 15 cells their SLVT twins without changing a
wire: four cells on data paths for setup, nine capture-clock buffers for
hold and two clock buffers of port registers for the clock port spread.
The finishing steps follow. Run 35's outline is smaller than run 11's
(section 2).

Every figure in this datasheet names the run it comes from. The tables of
sections 2 to 6 and 8 and the sign-off limits of section 12 are generated
from run 35's hand-off views and its whole sign-off run (``make
handoff-tables``). The supply pins and feed points of section 6.1, the
chain lengths of section 8, the abstract check of section 11 and the
limits of the views in section 12 are also run 35's.

1. Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff/`` from the
final database of ``make gds``, without a manual step. It never runs the
flow, and it stops if the final database or GDS is missing. Each OpenROAD
step is a session of its own. The LEF and Liberty abstracts are also
committed under ``abstract/``.

.. table:: Hand-off views

   =================================  ===========================================================
   File                               Content
   =================================  ===========================================================
   ``naseberry_liq.gds``              layout, M1 to M7 only (checked for M8, M9, V7 and V8)
   ``naseberry_liq.odb``              final routed database
   ``naseberry_liq.v``                netlist without fill, taps and decaps
   ``naseberry_liq_physical.v``       netlist with every cell and the supply connections
   ``naseberry_liq_slow.spef``        parasitics, slow corner, own extraction
   ``naseberry_liq_fast.spef``        parasitics, fast corner, own extraction
   ``naseberry_liq.func.sdc``         constraints in ``func`` mode, as sign-off reads them
   ``naseberry_liq.shift.sdc``        constraints in ``shift`` mode, as sign-off reads them
   ``naseberry_liq.lef``              abstract: outline, pins, supply pins, obstructions
   ``naseberry_liq_SS.lib``           timing model at SS (0.63 V, 100 C)
   ``naseberry_liq_TT.lib``           timing model at TT (0.70 V, 0 C)
   ``naseberry_liq_FF.lib``           timing model at FF (0.77 V, 25 C)
   ``kit/``                           reduced-stack script and the files it rewrites
   ``abstract_check.tsv``             port timing of the models against the block
   =================================  ===========================================================

The SDCs keep the written reason of every exception as a comment. Their
port budgets count from the clock pin of the register nearest the mean
clock arrival at SS, named by ``-reference_pin``.

Each timing model is written by ``write_timing_model`` in a session that
has only its own corner loaded, with that corner's extracted parasitics.
The model sessions read the ``func`` constraints without
``set_driving_cell``, since the tool would otherwise count the clock
port's driving cell into every arc. The models are in ps and fF, like the
kit, and carry no derate, clock uncertainty or port delay. The die's SDC
must apply its own. TT is timed on the slow extraction, as sign-off does,
and the kit's single RC model gives the slow and fast extractions the same
values.

``make handoff-check`` times each model in a wrapper against the block's
own port timing at the same corner, both without derates or clock
uncertainty. Inputs are compared by their setup and hold slack under the
block's port budgets, outputs by their latest arrival (the model's
clock-to-output). A difference of more than 5 ps fails the check. The
resets, whose bound ignores clock latency, and ``scan_en``, which the
``func`` mode holds low, are listed and not judged. The check also
compares every LEF pin (name, layer and rectangle) with the database, and
requires that no obstruction covers a pin, that no two pins touch and that
every feed point lies on a supply pin of its net. ``make
handoff-check-negative`` shows both checks failing, on a LEF with a pin
moved by 0.5 um and on an SS model with one setup value 20 ps off.

2. Outline and keep-outs
========================

Run 35's die is 301.104 um by 190.080 um (57,234 um2), with its origin at
the lower left corner. Its core of 298.512 um by 185.760 um lies 1.296 um
inside the west and east edges and 2.16 um inside the south and north
edges. The generated table below gives run 35's SRAM and blockage
corners.

.. include:: integration/outline.rst

The LEF obstructs M1 to M7 over the whole outline, except a channel around
each pin (the pin grown by its layer's minimum spacing) and around each
supply strap on M7. Nothing of the die may be placed or routed over the
block on M1 to M7. The SRAMs and blockages above lie inside the block and
need no keep-out at the die. The die must leave routing room at the west,
east and south edges for the pins of section 3. No pin stands on the
north edge.

3. Pins
=======

Link pins are on the west edge (receive in the north half, transmit in
the south half), mesh pins on the east edge (transmit north, receive
south), and all others on the south edge. Pins on the west and east edges
are on M4 and M6, pins on the south edge on M5 and M7. Run 35's pins follow
these rules, and their rectangles are those of the LEF and of the table
below (run 35).

.. include:: integration/pins.rst

4. Clocks
=========

Both clocks enter on the south edge. The insertion delays below (run 35)
are what the die sees from its own clock edge at the pin, so the die
balances its registers that talk to the block against the mean. The die's
own driver delay comes on top.

.. include:: integration/clocks.rst

The port budgets of section 5 count from the mean arrival at the block's
registers. A die that balances its tree to that mean keeps the budgets as
specified.

5. Port budgets
===============

The budgets are those of the Naseberry-LIQ interface specification,
section 2 Ports, as the SDC applies them: an external delay of the budget
on every input and output, a 4 fF load on every output and a BUFx4 driver
on every input. Hold counts from zero delay. The register port crosses to
``clk`` by two-stage synchronizers and is bounded by one period of
``clk``. ``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and are
bounded by one period of their clock.

.. include:: integration/ports.rst

In run 35 every input and output meets setup and hold at SS, TT and FF,
with the sign-off figures of section 12.

6. Power
========

6.1 Feed points
---------------

The supply pins of run 35's LEF are the M7 straps of VDD and VSS, 0.544 um
wide and 7.5 um apart within each net, from y 2.151 to 187.929 um. The
feed points stand in for the package bumps on a 30 um lattice, whose
columns start half a pitch east of the core's west edge and whose rows are
centred on the core. Each lies on the M7 strap of its net nearest to the
lattice point.

The feed points of run 35's outline are listed below, in um from the die
origin. Sign-off reads the same points from its power settings.

.. table:: Feed points (run 35)

   =====  ======  =========================================  ===============================
   Net    Points  x (um)                                     y (um)
   =====  ======  =========================================  ===============================
   VDD    70      16.632 + 30 k, k = 0 to 9                  5.040 + 30 j, j = 0 to 6
   VSS    70      15.960 + 30 k, k = 0 to 9                  5.040 + 30 j, j = 0 to 6
   =====  ======  =========================================  ===============================

Each net draws the workload power of section 6.3 through its feed points.
The table below gives the current of each net, its mean over the feed
points and the feed point that carries the most.

.. include:: integration/power.rst
   :start-after: .. part feed-currents
   :end-before: .. part static-drop

6.2 Static drop
---------------

The drop below is the block's own, with the package and the die's grid
left out. Its limit is the die's budget for static drop, which also
covers the package and the die's own grid. The package and the die may
take what the block leaves of it.

.. include:: integration/power.rst
   :start-after: .. part static-drop
   :end-before: .. part workload-power

6.3 Workload power
------------------

The power of the block is given below by group of cells, as sign-off
reports it.

.. include:: integration/power.rst
   :start-after: .. part workload-power

7. Reduced stack
================

The block uses the ASAP7 stack cut to seven metal layers: M8, M9, V7, V8,
V9 and Pad are removed. ``scripts/reduced_stack.tcl`` builds the cut kit
from an ORFS install and leaves the stock kit untouched:

.. code-block:: text

   FLOW_HOME=<ORFS>/flow tclsh scripts/reduced_stack.tcl <KIT_DIR>

It rewrites the technology LEF, the KLayout technology, ``setRC.tcl`` and
``make_tracks.tcl`` into ``<KIT_DIR>/asap7``, and links every other file
to the stock kit. The hand-off folder ``kit/`` holds the script and the
four rewritten files, so that the die can compare its own build with
them. The GDS holds no shape on M8, M9, V7 or V8.

8. Scan
=======

The block has 16 chains of ASAP7 scan flops (SDFHx1 to SDFHx4, output
QN), 15 on ``clk`` and one on ``reg_clk``. Chains 0 to 14 hold the
``clk`` flops in vertical stripes of the core. Chain 15 holds the
``reg_clk`` flops. The tables below are run 35's. Chains 0, 5 and 10 hold
2,345 flops, the other twelve ``clk`` chains hold 2,346, and chain 15
holds 91.

.. include:: integration/chains.rst

Shifting follows these steps:

1. Hold ``rst_n`` and ``reg_rst_n`` low, and drive ``scan_en`` high.
2. Run ``clk`` and ``reg_clk`` at 10 ns (the ``shift`` mode of the SDC).
   ``scan_en`` also enables every clock gate, so every flop shifts.
3. Change ``scan_in`` after the falling edge of its clock, and sample
   ``scan_out`` before the next rising edge. Change ``scan_en`` within 3 ns
   after a rising edge of both clocks. The ``shift`` mode times it so in
   both domains.
4. A full load of run 35 takes 2,346 cycles of ``clk``. Chain 15 needs
   91 cycles of ``reg_clk`` within them.
5. Drive ``scan_en`` low and reset both domains as in section 9 before
   functional use, since the shifted state is arbitrary.

The shift simulation of run 35's netlist passed all 16 chains in 4,792
cycles. There is no capture mode in the SDC: capture cycles are timed as
``func``.

9. Resets
=========

Both resets are active low, asynchronous at the pins, and pass a two-stage
synchronizer in each domain that they reset (Naseberry-LIQ interface
specification, section 1.2 Resets).

.. table:: Reset lengths

   ==============  ==========================  =======================================
   Reset           Minimum assertion           Clears
   ==============  ==========================  =======================================
   ``rst_n``       8 cycles of ``clk``         everything in the ``clk`` domain
   ``reg_rst_n``   4 cycles of ``reg_clk``     the register port's front end
   ==============  ==========================  =======================================

At power-up both resets are asserted with both clocks running, and
``rst_n`` is released no earlier than ``reg_rst_n``. The block's
behaviour in and after each reset, and the duties of its neighbours, are
given in the Naseberry-LIQ interface specification, section 1.2 Resets.
A core reset is a link restart. The die must therefore reset the adapter
and the mesh stop with ``rst_n`` and restart the peer die's side of the
link over the same interval. The die's register requester must hold
``reg_req`` low while ``reg_rst_n`` is low.

10. RSP framing on the mesh
===========================

RSP flits leave on ``mesh_tx_rsp_flit`` with ``mesh_tx_valid[2]``, and a
transfer takes place in a cycle in which ``mesh_tx_ready[2]`` is also high.
The output ``mesh_tx_rsp_head`` marks the flit's kind:

.. table:: ``mesh_tx_rsp_head``

   ============================  =============================================
   ``mesh_tx_rsp_head``          Flit on ``mesh_tx_rsp_flit``
   ============================  =============================================
   1                             header flit
   0                             data flit
   ============================  =============================================

It is low while ``mesh_tx_valid[2]`` is low and comes from a flop, like
the flit. A healthy RSP message is a header followed by zero or two data
flits. A header-only error response may stand after the header or between
the two data flits of a healthy message, so the mesh stop counts a
message's data flits by ``mesh_tx_rsp_head``, not by adjacency. An offered
RSP flit stays on the port until it is transferred, except that an error
header offered inside an open message and not taken for 16 cycles gives
way to the message's next data flit (Naseberry-LIQ interface
specification, sections 3.4 and 8.3). ``mesh_tx_ready[2]`` must not depend
on the flit offered or on ``mesh_tx_rsp_head``.

``mesh_tx_rsp_head`` is in run 35's layout, SDC and abstracts, on M4 at
the east edge (y 165.708 um).

11. Abstract check
==================

The LEF check passes on run 35's views. The timing models match the block
at every input, where setup and hold slack agree to within 0.1 ps at SS,
TT and FF. At the outputs the latest arrival agrees to within 0.8 ps. The
largest difference is at ``mesh_tx_flit[2]``, where the model is early by
0.8 ps at SS, TT and FF. Every judged figure lies within the check's 5 ps,
so ``make handoff-check`` passes.

The check table ``abstract_check.tsv`` gives, by interface, corner and
check, the worst figure of the block and of the model and the largest
difference. The summary below is taken from it.

.. table:: Largest difference of the models from the block (run 35, ps)

   ==========================================  =======  =======  =======
   Check                                       SS       TT       FF
   ==========================================  =======  =======  =======
   input setup and hold slack                  0.0      0.0      0.0
   latest output                               -0.8     -0.8     -0.8
   earliest output (not judged)                +313.2   +240.0   +202.6
   ==========================================  =======  =======  =======

12. Known limits
================

The hand-off views of run 35 have the limits below, which follow from the
views themselves and from the abstract check of section 11.

.. table:: Limits of the views (run 35)

   ===========================  ========================================================================
   Limit                        Figure
   ===========================  ========================================================================
   SRAM timing                  typical view only, derated by 10% in the SDC and not in the models
   model clock-to-output        the latest arrival only (earliest output in section 11)
   reset models                 ordinary setup arcs to the synchronizers' first stages
   ===========================  ========================================================================

The limits that sign-off measures are listed below, with its figures for
the final layout and its verdict. The clock port spread is the largest
distance of a port register's clock arrival from the mean arrival, from
which the port budgets of section 5 count.

.. include:: integration/signoff.rst

The model's clock-to-output is written from the latest arrival at each
output, at every corner. ``abstract_check.tsv`` lists, for each interface,
how much earlier the block's own earliest arrival is (its earliest output
rows). The die must check hold at the registers that capture the block's
outputs with those figures, or with the block's netlist and parasitics.

The resets are asynchronous, and the block bounds each by one period of its
clock, clock latency ignored. The models carry that path as an ordinary
setup arc to the synchronizer's first stage, which means nothing at the
die. The die must bound the resets by the block's own figures, the slacks
on their bounds in the sign-off limits above.
