# ------------------------------------------------------------------------
# chains.tcl    Scan chains stitched by placement
# ------------------------------------------------------------------------

# Chains 0 to 14 hold the clk flops, in vertical stripes of the core, each
# run up one half of its stripe and down the other, so that it starts and
# ends near the south edge where the scan pins are. Chain 15 holds the
# reg_clk flops. ASAP7's scan flops have only QN, so each chain inverts at
# every stage. A synchronizer's first stage stands just ahead of its
# second stage, and never ends a chain.
#
# The flops behind one clock gate are kept together in a chain, because a
# shift between two branches of the tree carries their skew into hold.
# Stitched by location alone, run 07 had 29,000 hold misses, mostly at SI.
source $::env(FLOW_DIR)/setup.tcl

set block       [ord::get_db_block]
set core_chains 15

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# The port that a net comes from, through buffers, inverters and clock
# gates, or the flop that drives it.
proc net_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        switch -regexp -- [master_of $driver] {
            {^ICG}        { set net [pin_net $driver CLK] }
            {^(BUF|INV)}  { set net [pin_net $driver A] }
            {^SDF}        { return [list flop $driver] }
            default       { return {} }
        }
    }
    return {}
}

proc clock_domain {flop} {
    lassign [net_source [pin_net $flop CLK]] kind name
    return [expr {$kind eq "port" ? $name : ""}]
}

# A first stage takes an asynchronous reset pin or a flop of the other
# clock straight into D.
proc is_first_stage {flop} {
    lassign [net_source [pin_net $flop D]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n reg_rst_n}}]
    }
    return [expr {$kind eq "flop" && [clock_domain $source] ne [clock_domain $flop]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a set of flops and down the east half
proc loop_order {flops} {
    set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[lindex [centre $b] 1] - [lindex [centre $a] 1]}}}} [lrange $by_x $half end]]
    return [concat $up $down]
}

# The clock gate that drives a flop, or none
proc clock_group {flop} {
    set driver [net_driver [pin_net $flop CLK]]
    if {$driver ne "" && [string match ICG* [master_of $driver]]} {
        return [$driver getName]
    }
    return ""
}

# Each group in one run, in the order in which the loop first meets it
proc group_order {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_group $flop] $flop
    }
    return [concat {*}[dict values $groups]]
}

proc new_buffer {name input output location} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    return [list $x [$core yMin]]
}

# ------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [master_of $inst]]} {
        continue
    }
    switch -- [clock_domain $inst] {
        clk     { lappend core_flops $inst }
        reg_clk { lappend reg_flops $inst }
        default { error "chains.tcl: [$inst getName] is clocked by neither clk nor reg_clk" }
    }
}

# ------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------

set chains {}
set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [group_order [loop_order [lrange $by_x $first $last]]]
}
lappend chains [group_order [loop_order $reg_flops]]

# The scan flop whose D a first stage's output reaches through buffers and
# inverters only: its second stage, or none.
proc second_stage {flop} {
    set nets [list [pin_net $flop QN]]
    for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[string match SDF* [master_of $inst]] && $pin eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [master_of $inst]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

# In shift, a synchronizer's first stage must drive its second stage alone
# (sign-off's crossings check), so each first stage goes into the chain
# just ahead of its second stage, in whichever chain that lies. Both are
# clocked by the same clock, so the move stays within one clock's chains.
# A first stage whose second stage is no scan flop stays in place, and the
# loop below still keeps it off a chain's end.
set moved 0
foreach flop [concat $core_flops $reg_flops] {
    if {![is_first_stage $flop]} {
        continue
    }
    set second [second_stage $flop]
    if {$second eq ""} {
        puts "chains.tcl: [$flop getName] is a first stage with no scan flop as its second stage"
        continue
    }
    set from -1
    set to   -1
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set flops [lindex $chains $chain]
        if {[set at [lsearch -exact $flops $flop]] >= 0} {
            set from $chain
            set from_at $at
        }
        if {[lsearch -exact $flops $second] >= 0} {
            set to $chain
        }
    }
    if {$from < 0 || $to < 0} {
        error "chains.tcl: [$flop getName] or its second stage [$second getName] is in no chain"
    }
    set flops [lindex $chains $from]
    if {[lindex $flops [expr {$from_at + 1}]] eq $second} {
        continue
    }
    lset chains $from [lreplace $flops $from_at $from_at]
    set flops [lindex $chains $to]
    set at [lsearch -exact $flops $second]
    lset chains $to [linsert $flops $at $flop]
    incr moved
}
puts "chains.tcl: $moved first stages moved ahead of their second stages"

set ordered {}
foreach flops $chains {
    if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
        set flops [concat [lrange $flops end end] [lrange $flops 0 end-1]]
    }
    lappend ordered $flops
}

# ------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------

set chain 0
foreach flops $ordered {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    # scan_in drives nothing yet, so it gets its own input buffer.
    set port_net [[$block findBTerm $scan_in] getNet]
    set previous [odb::dbNet_create $block "scan_chain_$chain\_in"]
    new_buffer "scan_in_buffer_$chain" $port_net $previous [port_location $scan_in]

    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [pin_net $flop QN]
    }

    # The RTL ties scan_out low. The tie gives way to the chain's last QN,
    # through the port's output buffer where placement added one.
    set bterm    [$block findBTerm $scan_out]
    set out_net  [$bterm getNet]
    set driver   [net_driver $out_net]
    if {$driver ne "" && [regexp {^BUF} [master_of $driver]]} {
        set tie_net [pin_net $driver A]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        set tie_net $out_net
        $bterm disconnect
        set port_net [odb::dbNet_create $block "scan_chain_$chain\_out"]
        $bterm connect $port_net
        new_buffer "scan_out_buffer_$chain" $previous $port_net [port_location $scan_out]
    }
    set tie [net_driver $tie_net]
    if {$tie ne "" && [regexp {^TIE} [master_of $tie]] && [llength [$tie_net getITerms]] == 1
        && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts [format "chains.tcl: chain %2d  %5d flops" $chain [llength $flops]]
    incr chain
}
