# ------------------------------------------------------------------------
# eco_timing.tcl    Timing edits of the ECO round on the routed database
# ------------------------------------------------------------------------

# Kept outside the build: the routing stages now keep margins enough that
# no repair with new cells follows detailed routing. The Makefile of
# commit 0da1b85 runs this file in its eco stage, from flow/.

# Sourced by flow/eco.tcl with the extracted parasitics read at the slow
# and the fast corner. Nets that the repair creates or changes have no
# extracted parasitics until the round extracts again at its end; the
# resizer falls back to wire-load models for them meanwhile (EST-0027).

# Slew and capacitance first: the setup and hold repair read the slews.
# The margins are the flow's (config.mk), since the re-route can lay any
# net longer again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup at the slow corner. The clock tree is held (::liq::hold_tree).
# The stage routes every net again after this repair, and such re-routes
# cost up to 44.8 ps of setup on paths that the repair had closed, so the
# repair aims at eco_setup_margin, which covers most of that; the hold
# trim's setup pass mends the rest by threshold swaps, which need no wire.
# Gate cloning and the last-gasp pass are left out to bound the time.
set eco_setup_margin 25.0
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_last_gasp \
    -max_iterations 800 -verbose

# Input-port registers get more hold uncertainty for this repair. On run
# 30 the repair left every endpoint at its 5 ps margin or more, the
# re-route took the worst to +0.6 ps in this session's own extraction,
# and sign-off read the input ports' paths at FF down to -2.9 ps
# (mesh_rx_flit[60], scan_in[4] and reg_wdata[29] among 5 endpoints): up
# to 7.9 ps under the margin. Their reference arrival is the mean clock
# arrival, which this session, with two corners loaded, and sign-off, one
# corner at a time, place apart. The registers whose data pins an input
# port reaches within 13 ps of hold slack get the SDC's 8 ps of hold
# uncertainty plus 8 ps at their clock pins, in this session only.
set port_hold_extra 8.0
set port_clock_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + $port_hold_extra}]] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK" && [lsearch -exact $port_clock_pins $pin] < 0} {
            lappend port_clock_pins $pin
        }
    }
}
note "hold: [llength $port_clock_pins] input-port registers get [expr {8.0 + $port_hold_extra}] ps of hold uncertainty"
if {[llength $port_clock_pins]} {
    set_clock_uncertainty -hold [expr {8.0 + $port_hold_extra}] $port_clock_pins
}

# Hold at every corner, with the margin of the tree stage. Setup is
# guarded: a hold buffer may not make a setup miss. The misses come from
# the clock gates' branch nets (runs/run10.rst), which the clock-tree stage
# must mend; until then the buffers go on the data side. On run 12 the
# whole edit file took 30 minutes.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 250 -verbose
