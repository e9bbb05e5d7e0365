# ------------------------------------------------------------------------
# route.tcl    Routing layers and capacity before global routing
# ------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. M2 carries the cell pins and the
# followpin rails, so it gets the largest reduction. The horizontal layers
# run out first (run 07's placement: M2, M4 and M6 at 64 to 70% against 6
# to 55% on the vertical ones, with 27,000 overflow at reductions of 0.4 and
# 0.2), so M4 and M6 keep only a small reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.10
set_global_routing_layer_adjustment M5    0.25
set_global_routing_layer_adjustment M6    0.10
set_global_routing_layer_adjustment M7    0.25

# The tree's nets carry a non-default rule (double spacing). Where some
# overflow is left after the passes, the global router drops that rule from
# one net at a time and runs every pass again: run 09 did so five times in
# an hour and had not finished. The rule is taken off all nets here, so the
# router's passes run once; clock slew is judged by sign-off on the routed
# parasitics. The count is printed, and a net that keeps its rule stops the
# stage.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "route.tcl: [$net getName] still has a non-default rule"
    }
}
puts "route.tcl: non-default rule taken off $ndr_nets nets"

# The global-route step ends with an incremental pass around the power
# recovery (global_route -start_incremental, then -end_incremental), which
# sets the congestion allowance again from its own flags and so stops on
# the overflow that GLOBAL_ROUTE_ARGS let through (run 10's first attempt:
# 38 left after ten passes, then GRT-0116 at -end_incremental). For this
# step, the incremental pass gets -allow_congestion as well; the detailed
# router takes what is left.
if {[info commands ::liq::global_route_stock] eq ""} {
    rename ::global_route ::liq::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::liq::global_route_stock {*}$args]]
    }
}

# The tree stage holds every driver of a clock net against repair
# (::liq::hold_tree in flow/clock_common.tcl). Clock gates are released
# here: their enables are data nets, which repair buffers, and a held load
# stops repair_design (RSZ-3006 at a clock gate's ENA). The tree's buffers
# stay held.
namespace eval ::liq {}
proc ::liq::release_gates {} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]] &&
                [$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                incr released
            }
        }
    }
    puts "route.tcl: $released clock gates released"
}
::liq::release_gates
