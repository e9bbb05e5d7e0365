# ------------------------------------------------------------------------
# eco_fixes.tcl    Netlist fixes of the ECO round, ahead of its repair
# ------------------------------------------------------------------------

# Kept outside the build: the routing stages now keep margins enough that
# no repair with new cells follows detailed routing. The Makefile of
# commit 0da1b85 runs this file in its eco stage, from flow/.

# Sourced by flow/eco.tcl on the routed database, before the timing
# repair, so that the repair times the fixed netlist. Each fix states the
# sign-off item that asks for it. A fix that finds nothing to do says so;
# one that finds the database other than it expects stops the stage.

proc fix_master {inst} {
    return [[$inst getMaster] getName]
}

proc fix_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc fix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# ------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------

# No chain may end on, or go on from, a synchronizer's first stage: in
# shift its output must reach its second stage alone (sign-off's crossings
# check). Run 29 placed with flow/chains.tcl as it then was, which moved
# only the last of two first stages at chain 15's end, so that
# reg_port.ack_synchronizer.meta drove scan_out[15]. Here each first stage
# whose output reaches more than its second stage is moved in its chain to
# just before that second stage:
#
#     ... P -> F -> X ...   and  ... R -> S ...
#     become
#     ... P -> X ...        and  ... R -> F -> S ...
#
# The chains keep their lengths, so their inversion counts are unchanged.

# The net's driver through buffers, inverters, delay cells and clock gates:
# a port name or a flop.
proc fix_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [fix_driver $net]
        if {$driver eq ""} {
            return {}
        }
        switch -regexp -- [fix_master $driver] {
            {^ICG}          { set net [fix_net $driver CLK] }
            {^(BUF|INV|HB)} { set net [fix_net $driver A] }
            {^SDF}          { return [list flop $driver] }
            default         { return {} }
        }
    }
    return {}
}

proc fix_domain {flop} {
    lassign [fix_source [fix_net $flop CLK]] kind name
    return [expr {$kind eq "port" ? $name : ""}]
}

# As flow/chains.tcl: a first stage takes an asynchronous reset pin or a
# flop of the other clock straight into D.
proc fix_first_stage {flop} {
    lassign [fix_source [fix_net $flop D]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n reg_rst_n}}]
    }
    return [expr {$kind eq "flop" && [fix_domain $source] ne [fix_domain $flop]}]
}

# The loads of a net that lead, through buffers, inverters and delay cells
# only, to the D pin of a scan flop: {iterm flop}, or {} where none does.
proc fix_data_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match SDF* [fix_master $inst]] && $pin eq "D"} {
            return [list $iterm $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [fix_master $inst]]} {
            lassign [fix_data_load [fix_net $inst Y]] found flop
            if {$found ne ""} {
                return [list $iterm $flop]
            }
        }
    }
    return {}
}

proc fix_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Kept in a procedure, so that its names stay out of flow/eco.tcl's.
proc fix_chains {} {
    set moved 0
    foreach first [[ord::get_db_block] getInsts] {
        if {![string match SDF* [fix_master $first]] || ![fix_first_stage $first]} {
            continue
        }
        set out [fix_net $first QN]
        lassign [fix_data_load $out] data_iterm second
        if {$second eq ""} {
            error "eco_fixes.tcl: no second stage found for [$first getName]"
        }
        set second_si [$second findITerm SI]
        # Loads other than the data path, and the second stage's SI where
        # the second stage already follows in the chain
        set others {}
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal] || $iterm eq $data_iterm || $iterm eq $second_si} {
                continue
            }
            lappend others $iterm
        }
        if {![llength $others] && ![llength [$out getBTerms]]} {
            continue
        }
        if {[llength [$out getBTerms]]} {
            error "eco_fixes.tcl: [$first getName] drives a port directly"
        }
        set before [fix_net $first SI]
        set after  [fix_net $second SI]
        if {$before eq "NULL" || $after eq "NULL" || $after eq $out} {
            error "eco_fixes.tcl: [$first getName] is not in a chain as expected"
        }
        foreach iterm $others {
            fix_move $iterm $before
        }
        fix_move [$first findITerm SI] $after
        fix_move $second_si $out
        puts "eco_fixes.tcl: [$first getName] moved before [$second getName] ([llength $others] loads passed to [$before getName])"
        incr moved
    }
    note "chains: $moved first stages moved before their second stages"
}
# ------------------------------------------------------------------------
# Port registers' clock arrivals
# ------------------------------------------------------------------------

# Sign-off holds every register on a port path within 47.05 ps of the
# port registers' mean clock arrival, at every corner. The tree stage
# balances the port leaves before its own repair, and that repair may
# still swap tree buffers to other threshold voltages, which run 34 did at
# the root of the ungated tree. Each leaf whose port registers lie more
# than fix_port_limit_ps from the mean at the slow corner is moved back: an
# early leaf gets BUFx2 delay buffers ahead of it, about 18 ps each, and
# each LVT buffer from a late leaf up to its clock gate, at most four
# levels, takes its SLVT twin.
source $::env(FLOW_DIR)/clock_common.tcl

set fix_port_limit_ps 35.0
set fix_port_step_ps  18.0
set fix_port_levels   4

proc fix_arrival {pin} {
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

# Offsets from the mean at the slow corner, by leaf driver: {low high}
proc fix_port_leaves {} {
    set block [ord::get_db_block]
    sta::find_timing -full_update
    set arrivals {}
    dict for {name unused} [::liq::port_registers] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock] || [string match ICG* [fix_master $inst]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set time [fix_arrival [sta::find_pin $name/CLK]]
        if {$time ne {}} {
            dict set arrivals $name [list $time [fix_driver [$clock_pin getNet]]]
        }
    }
    if {![dict size $arrivals]} {
        error "eco_fixes.tcl: no port register sees a clk arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $arrivals] {lindex $entry 0}]] / double([dict size $arrivals])}]
    set leaves {}
    dict for {name entry} $arrivals {
        lassign $entry time driver
        set offset [expr {$time - $mean}]
        set key [$driver getName]
        if {[dict exists $leaves $key]} {
            lassign [dict get $leaves $key] low high
            dict set leaves $key [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        } else {
            dict set leaves $key [list $offset $offset]
        }
    }
    return [list $mean $leaves]
}

proc fix_port_summary {leaves mean} {
    set low 0.0
    set high 0.0
    dict for {key range} $leaves {
        set low [expr {min($low, [lindex $range 0])}]
        set high [expr {max($high, [lindex $range 1])}]
    }
    note [format "port clocks: mean %.1f ps at SS, registers %+.1f to %+.1f ps" $mean $low $high]
}

proc fix_port_clock {} {
    set block [ord::get_db_block]
    ::liq::hold_tree 0
    set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    lassign [fix_port_leaves] mean leaves
    fix_port_summary $leaves $mean
    set delayed 0
    set swapped 0
    dict for {key range} $leaves {
        lassign $range low high
        set leaf [$block findInst $key]
        if {$low < -$::fix_port_limit_ps} {
            if {![regexp {^BUF} [fix_master $leaf]]} {
                error "eco_fixes.tcl: early port leaf $key is a [fix_master $leaf], not a buffer"
            }
            set count [expr {min(int(round(-$low / $::fix_port_step_ps)),
                                 int(floor(($::fix_port_limit_ps - $high) / $::fix_port_step_ps)))}]
            if {$count < 1} {
                note [format "port clocks: %s spans %+.1f to %+.1f ps, left as it is" $key $low $high]
                continue
            }
            ::liq::insert_chain [$leaf findITerm A] $count $delay_master eco_port_delay
            note [format "port clocks: %s %+.1f ps, %d delay buffers ahead" $key $low $count]
            incr delayed $count
        } elseif {$high > $::fix_port_limit_ps} {
            set inst $leaf
            set names {}
            for {set level 0} {$level < $::fix_port_levels && $inst ne "" && [regexp {^BUF} [fix_master $inst]]} {incr level} {
                if {[regexp {^(BUF\w+)_ASAP7_75t_L$} [fix_master $inst] -> cell]} {
                    set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
                    if {$twin eq "NULL"} {
                        error "eco_fixes.tcl: no SLVT twin of [fix_master $inst]"
                    }
                    $inst swapMaster $twin
                    lappend names [$inst getName]
                    incr swapped
                }
                set inst [fix_driver [fix_net $inst A]]
            }
            note [format "port clocks: %s %+.1f ps, to SLVT: %s" $key $high [expr {[llength $names] ? [join $names] : "none"}]]
        }
    }
    note "port clocks: $delayed delay buffers, $swapped tree buffers to SLVT"
    ::liq::hold_tree 1
    ::liq::release_gates
}

fix_chains
fix_port_clock
