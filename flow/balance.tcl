# ------------------------------------------------------------------------
# balance.tcl    Latency balancing of the clk tree's branches
# ------------------------------------------------------------------------

# The tree builder balances each clock gate's own branch well (within 10 to
# 20 ps), but it clocks the 214 gates themselves from 235 to 505 ps, so the
# branches' mean arrivals spread over 190 ps (run 04). Early branches get a
# chain of buffers ahead of their clock gate, or on the ungated tree ahead
# of their leaf buffer, up to the arrival that 95% of the registers reach.
# Hanging late gates higher on the tree was tried and made the tree's upper
# nets slower, so the latest branches are left as they are.
#
# Only a head with no other head below it is delayed. The tree builder
# leaves some registers on the nets of its upper buffers, and a chain ahead
# of such a buffer delayed every leaf below it as well, on top of their own
# chains: in run 14's third trial those leaves came 80 to 120 ps after the
# target. The registers of a free head of that kind move to a BUFx4 leaf of
# their own beside the head, fed from its input. A clock gate with another
# gate below it is left as it is.
source $::env(FLOW_DIR)/setup.tcl

namespace eval ::liq {
    variable balance_tolerance_ps 12.0
    variable balance_step_ps      22.0
    variable balance_rounds       3
    variable balance_quantile     0.95
    variable balance_samples      8
}

# Latest rising arrival of clk at a pin at the slow corner, in ps
proc ::liq::clk_arrival {pin} {
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
                set time [expr {1e12 * [$path arrival]}]
                if {$latest eq {} || $time > $latest} {
                    set latest $time
                }
            }
        }
        $paths finish
    }
    return $latest
}

# Registers by branch head: the nearest clock gate above a register, or on
# the ungated tree the leaf buffer that drives it
proc ::liq::clock_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set leaf [::liq::net_driver [$clock_pin getNet]]
        if {$leaf eq "NULL"} {
            continue
        }
        set head $leaf
        set driver $leaf
        while {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set driver NULL
                break
            }
            set driver [::liq::net_driver [$input getNet]]
        }
        if {$driver ne "NULL"} {
            set head $driver
        }
        dict lappend branches [$head getName] [$inst getName]/CLK
    }
    return $branches
}

proc ::liq::head_clock_pin {head} {
    set pin [$head findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$head findITerm A]
    }
    return $pin
}

set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branches [::liq::clock_branches]

# Heads with another head below them
set block [ord::get_db_block]
set upper {}
foreach head [dict keys $branches] {
    set inst [$block findInst $head]
    while {1} {
        set pin [::liq::head_clock_pin $inst]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            break
        }
        set inst [::liq::net_driver [$pin getNet]]
        if {$inst eq "NULL"} {
            break
        }
        if {[dict exists $branches [$inst getName]]} {
            dict set upper [$inst getName] 1
        }
    }
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
set skipped 0
foreach head [dict keys $upper] {
    set inst [$block findInst $head]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict unset branches $head
        incr skipped
        continue
    }
    set pins [dict get $branches $head]
    set iterms [lmap name $pins {[$block findInst [string range $name 0 end-4]] findITerm CLK}]
    set xs [lsort -integer [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
    set ys [lsort -integer [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
    set middle [expr {[llength $iterms] / 2}]
    set name   clock_leaf_[incr split]
    set leaf   [odb::dbInst_create $block $leaf_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $leaf setLocation [lindex $xs $middle] [lindex $ys $middle]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[::liq::head_clock_pin $inst] getNet]
    [$leaf findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    dict unset branches $head
    dict set branches $name $pins
}
puts "clock balance: $split register groups moved off upper tree buffers, $skipped clock gates with gates below left as they are"

set target {}
for {set round 1} {$round <= $::liq::balance_rounds} {incr round} {
    estimate_parasitics -placement

    # The path iterator doesn't bring arrivals up to date
    sta::find_timing -full_update

    # Branch means from a few registers each, since a branch is tight
    set means {}
    set weighted {}
    dict for {head pins} $branches {
        set times {}
        foreach pin_name [lrange $pins 0 [expr {$::liq::balance_samples - 1}]] {
            set time [::liq::clk_arrival [sta::find_pin $pin_name]]
            if {$time ne {}} {
                lappend times $time
            }
        }
        if {[llength $times]} {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $head $mean
            lappend weighted [list $mean [llength $pins]]
        }
    }
    if {![dict size $means]} {
        error "balance.tcl: no register sees a clk arrival"
    }

    # The target is set once, from the tree as built
    if {$target eq {}} {
        set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
        set counted 0
        foreach entry [lsort -real -index 0 $weighted] {
            lassign $entry mean size
            incr counted $size
            if {$counted >= $::liq::balance_quantile * $total} {
                set target $mean
                break
            }
        }
    }
    set low  [tcl::mathfunc::min {*}[dict values $means]]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock balance round %d: %d branches, target %.1f ps, branch means %.1f to %.1f ps" \
        $round [dict size $means] $target $low $high]

    set delayed 0
    set block [ord::get_db_block]
    dict for {head mean} $means {
        set buffers [expr {int(($target - $mean) / $::liq::balance_step_ps)}]
        if {$target - $mean > $::liq::balance_tolerance_ps && $buffers > 0} {
            ::liq::insert_chain [::liq::head_clock_pin [$block findInst $head]] $buffers $balance_master clock_balance
            incr delayed $buffers
        }
    }
    puts "clock balance round $round: $delayed buffers inserted"
    if {$delayed == 0} {
        break
    }
}
estimate_parasitics -placement
