# ------------------------------------------------------------------------
# eco_fixes.tcl    Netlist fixes of the ECO round, ahead of its repair
# ------------------------------------------------------------------------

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
fix_chains
