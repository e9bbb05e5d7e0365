# ------------------------------------------------------------------------
# port_hold.tcl    Hold delay cells on the input ports' register paths
# ------------------------------------------------------------------------

# An input's minimum delay is 0 from a reference pin at the registers'
# mean clock arrival, and its port register is clocked up to 40 ps after
# that mean, each side derated. On run 21's tree, before repair, the
# link_rx_flit inputs missed hold by 80.1 ps at SS and 55.3 ps at FF, with
# 205 ps of setup slack. Hold repair met that with six to nine BUFx2 per
# input (19 ps at SS, 11 ps at FF each), which legalization spread along
# the crowded west strip, and run 20 lost 26 to 74 ps of setup a cell.
# HB4xp67 gives 50 ps at SS and 28.6 ps at FF at such a light load, in 0.102
# um2. Each data pin of a register that an input port reaches, short of the
# hold margin, gets as many of them as the worse corner fully needs,
# rounded down, beside its register; repair_timing then tops up what is
# left with its own buffers.
# The cells are on DONT_USE_CELLS (which synthesis reads as well), so they
# are placed here by name rather than freed for repair.
source $::env(FLOW_DIR)/clock_common.tcl

namespace eval ::liq {
    # Delay of one HB4xp67 at a light load, in ps, by corner
    variable port_hold_step_ps {slow 50.0 fast 28.6}
    variable port_hold_most    4
}

proc ::liq::port_hold_slack {pin corner} {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$hold_master eq "NULL"} {
    error "port_hold.tcl: no HB4xp67_ASAP7_75t_L in the libraries"
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement

# The data pins of the registers that the input ports reach through logic
# (clock_common.tcl), short of the hold margin at either corner
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
        && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk reg_clk}} {
        lappend inputs $net
    }
}
set registers [dict keys [::liq::port_path_registers $inputs 1]]
if {[llength $registers] == 0} {
    error "port_hold.tcl: no register on an input port's path"
}
set registers [dict create {*}[join [lmap name $registers {list $name 1}]]]
set endpoints {}
foreach pin [get_pins -hierarchical */D] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $registers [[$iterm getInst] getName]]} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
        lappend endpoints $pin
    }
}

# Slacks are read for all the pins first, since each edit would have the
# timing updated
set counts {}
set worst_slow 0.0
set worst_fast 0.0
foreach pin $endpoints {
    set count 0
    foreach {corner step} $::liq::port_hold_step_ps {
        set slack [::liq::port_hold_slack $pin $corner]
        if {$slack eq ""} {
            error "port_hold.tcl: no $corner hold path to [get_full_name $pin]"
        }
        if {$corner eq "slow"} {
            set worst_slow [expr {min($worst_slow, $slack)}]
        } else {
            set worst_fast [expr {min($worst_fast, $slack)}]
        }
        set count [expr {max($count, int(floor(($hold_margin - $slack) / $step)))}]
    }
    set count [expr {min($count, $::liq::port_hold_most)}]
    if {$count > 0} {
        lappend counts [list [sta::sta_to_db_pin $pin] $count]
    }
}

set added 0
foreach entry $counts {
    lassign $entry iterm count
    ::liq::insert_chain $iterm $count $hold_master port_hold
    incr added $count
}
puts [format "port hold: %d of %d input registers' data pins under %.1f ps (worst %.1f ps at SS, %.1f ps at FF), %d on %d pins inserted" \
    [llength $endpoints] [dict size $registers] $hold_margin $worst_slow $worst_fast $added [llength $counts]]
estimate_parasitics -placement
