==============================================
Run 08: candidate state and lookup pipeline
==============================================

Run 08 placed the RTL of commit ``327a327`` at 941 ps with run 05's flow
settings, to measure a third round of tracker changes and three smaller
fixes elsewhere. It stopped after global placement.

1. Changes
==========

Run 05's worst paths all ran through the trackers' candidate and lookup
logic:

- the search result passed a compare with the held candidate, a select
  and an 8-to-256 decode into ``cand_onehot_q`` (-132.2 ps);
- the candidate's generation, read through the one-hot, fed the tag to
  ``liq_link_tx`` (-110.5 ps) and every row's generation write (-73.5 ps);
- the lookup outcome crossed the banks into the wrapper registers, and
  the entry check fed ``gained_q`` (-66.2 ps and -65.4 ps).

The search now builds its one-hot from its own tree nodes, and the held
candidate is kept by a test of each group of 16 rows against masks of its
row that are registered with it, so neither the decode nor the compare
follows the search. Run 06 also carried each row's state through the
tree. That cost 20,000 cells, and this run does not repeat it. The
tracker instead registers the tag at the end of O3. Each bank writes the
allocated row's generation and unsent flag in the next cycle, from its own
register, and ORs that register into a read of the row in that cycle.
``liq_link_tx`` writes the tag into the header on the way into O5. Each
bank registers its hit and late outcome at I4, and the free counts take
a freed entry from the commit register.

Outside the trackers, the receive buffer reads the range decision of each
checked region's head at I2 (-86.0 ps in run 05), and the range read-back
compares the slot with each range's own address instead of subtracting
first (-63.7 ps into ``read_hold``).

Every port of ``naseberry_liq`` keeps its cycle-by-cycle behaviour. The
bench figures are unchanged, coverage is complete, and the one mutant
that survives also survives on main. A random-stimulus comparison of
the old and new tracker compared every output in every cycle. It ran
200,000 to 400,000 cycles on several seeds, at reduced sizes and at both
full sizes, and found no difference. The same comparison of the receive
buffer found none either. The tracker's tag and lookup outcome are
compared one cycle later, where they now leave flops.

A first placement of this run picked the I2 decision by the arbiter's
grant and came to -212.1 ps on that mux, with the remaining tracker paths
at -110.2 ps. The pick moved to I3, the keep test's masks became
registers, and reset entered the one-hot tree at its root. The table
gives the second placement.

2. Results
==========

.. table:: Global placement, functional mode, slow corner, ideal clocks

   ==============================  ==============  ==============
   Figure                          Run 05          Run 08
   ==============================  ==============  ==============
   cells after synthesis           141,158         146,630
   area after synthesis (um2)      25,648          26,249
   die (um)                        297.8 x 187.7   301.1 x 189.8
   cells after placement           157,633         152,599
   utilization after placement     55.9%           54.1%
   worst setup slack               -132.2 ps       -6.9 ps
   total negative slack            -81.9 ns        -0.3 ns
   SLVT share                      6.1%            7.3%
   global placement time           16 min          21 min
   ==============================  ==============  ==============

The tool's own lines (``make report-timing``):

.. code-block:: text

   worst slack max -6.85
   tns max -290.74
   req_tracker.u_tracker.g_bank[1].g_group[12].g_owed[2].owed_q[8]$_DFF_P_/D  889.61  896.46  -6.85 (VIOLATED)
   req_tracker.u_tracker.g_bank[1].g_group[12].g_owed[1].owed_q[8]$_DFF_P_/D  889.68  896.50  -6.82 (VIOLATED)
   req_tracker.u_tracker.g_bank[1].g_group[12].g_owed[3].owed_q[8]$_DFF_P_/D  889.77  896.42  -6.66 (VIOLATED)

.. image:: run08_placed.png

3. What is left
===============

The 64 failing endpoints are owed flops of the request tracker, reached
from the core reset through the clear of every owed mark. The net from
the reset synchronizer has a poorly buffered tree at this stage, with one
gate driving ten loads in 187 ps. The path carries no logic to remove,
and the repair at the clock-tree stage is expected to buffer it. The
paths that run 05 named now have slack: ``cand_onehot_q`` +22.0 ps, the
generation writes +20.9 ps, the unsent writes +21.4 ps, the walk into the
sequencer's queue +46.5 ps and ``read_hold`` +54.7 ps. Placement is
within 5% of the period (-47 ps). The synthesized design has 146,630
cells, under the 150,000 of the size check.
