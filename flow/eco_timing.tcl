# ------------------------------------------------------------------------
# eco_timing.tcl    Timing edits of the ECO round on the routed database
# ------------------------------------------------------------------------

# Sourced by flow/eco.tcl with the extracted parasitics read at the slow
# and the fast corner. Nets that the repair creates or changes have no
# extracted parasitics until the round extracts again at its end; the
# resizer falls back to wire-load models for them meanwhile (EST-0027).

# Slew and capacitance first: the setup and hold repair read the slews.
repair_design -slew_margin 0 -cap_margin 0

# Setup at the slow corner. The clock tree is left as it is. On run 10's
# routed database this repair took the worst slack from -244.6 to -46.9 ps
# in its first 430 moves (11 minutes), then stood there while the total
# fell. Gate cloning and the last-gasp pass were left out in that trial,
# and are here, to bound the time; their effect has not been measured.
# The iteration bound did not stop run 12's repair, which ended by itself.
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_last_gasp \
    -max_iterations 800 -verbose

# Input ports' hold paths are timed as sign-off times them: the SDC's
# reference pin is found with the extraction loaded (flow/eco_common.tcl).
# Runs 30 and 31 read the SDC before the extraction and gave input-port
# registers 8 ps more hold uncertainty for this repair instead; sign-off
# still read mesh_rx_flit[12]'s path at -0.6 ps at FF on run 31.

# Hold at every corner, with the margin of the tree stage. Setup is
# guarded: a hold buffer may not make a setup miss. The misses come from
# the clock gates' branch nets (runs/run10.rst), which the clock-tree stage
# must mend; until then the buffers go on the data side. On run 12 the
# whole edit file took 30 minutes. Each iteration takes one endpoint: run
# 31's repair found 205 under the margin and ended by itself after about
# 210, near the old bound of 250; sign-off read 154 more at FF under 5 ps
# on run 31, most of them input ports' paths, which this repair now sees.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 1500 -verbose
