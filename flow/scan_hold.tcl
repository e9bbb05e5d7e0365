# ------------------------------------------------------------------------
# scan_hold.tcl    Hold buffers on the scan shift paths
# ------------------------------------------------------------------------

# Each scan hop is a bare wire from one flop's QN to the next one's SI, so
# thousands of them miss hold by a few ps. repair_timing takes one endpoint
# an iteration and managed about 35 a minute at this size (run 07), so the
# SI pins are fixed here in batches: every SI pin short of the hold margin
# gets delay cells in proportion to its miss, and the timing is read again.
# HB4xp67 gives about 30 ps at the fast corner, against 11 ps for a BUFx2 of
# 70% of its area, so most hops need one cell. The cells go midway between
# the two flops, because 26,600 BUFx2 stacked on their flops left the
# detailed placer unable to legalize a dense tracker region.
source $::env(FLOW_DIR)/setup.tcl

namespace eval ::liq {
    variable scan_hold_step_ps 28.0
    variable scan_hold_rounds  3
    variable scan_hold_most    6
}

set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set hold_margin $::env(HOLD_SLACK_MARGIN)

for {set round 1} {$round <= $::liq::scan_hold_rounds} {incr round} {
    estimate_parasitics -placement

    # Slacks are read first, since each edit would have the timing updated
    set misses {}
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
            lappend misses [list [sta::sta_to_db_pin $pin] $slack]
        }
    }

    set short [llength $misses]
    set added 0
    set worst 0.0
    foreach miss $misses {
        lassign $miss iterm slack
        set worst [expr {min($worst, $slack)}]
        set count [expr {min($::liq::scan_hold_most, int(ceil(($hold_margin - $slack) / $::liq::scan_hold_step_ps)))}]
        set driver [::liq::net_driver [$iterm getNet]]
        set midway {}
        if {$driver ne "NULL"} {
            lassign [$driver getLocation] driver_x driver_y
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set midway [list [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]]
        }
        ::liq::insert_chain $iterm $count $hold_master scan_hold $midway
        incr added $count
    }
    puts [format "scan hold round %d: %d SI pins under %.1f ps (worst %.1f ps), %d buffers inserted" \
        $round $short $hold_margin $worst $added]
    if {$added == 0} {
        break
    }
}
estimate_parasitics -placement
