# ------------------------------------------------------------------------
# clock_common.tcl    Clock wire estimate, port-register query, tree hold
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Clock wires, averaged by length over the layers that run 11's router gave
# its clock nets: M2 19%, M3 31%, M4 28%, M5 15%, M6 5%, M7 1%. Vias are
# left out of the average.
proc ::liq::clock_wire_rc {} {
    set_wire_rc -clock -resistance 2.95e-2 -capacitance 1.74e-1
}

# Registers on port paths, by instance name: D or SI reached from an input
# port, or Q driving an output port, through logic. Flops, latches, clock
# gates and macros end a walk. A chain's first flop counts, because func
# mode times scan_in into SI against the scan ports' budget.
proc ::liq::is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc ::liq::port_path_registers {front forward} {
    set found {}
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[::liq::is_register $inst]} {
                    if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    set onward [expr {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                    if {$onward && $pin_net ne "NULL" && ![dict exists $seen [$pin_net getName]]} {
                        dict set seen [$pin_net getName] 1
                        lappend next $pin_net
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc ::liq::port_registers {} {
    set inputs {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk reg_clk}} {
            lappend inputs $net
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs $net
        }
    }
    return [dict merge [::liq::port_path_registers $inputs 1] [::liq::port_path_registers $outputs 0]]
}

# The tree's cells, every driver of a clock net (tree and balance buffers,
# clock gates, SRAM clock buffers), are held against repair once the tree
# is balanced: a repair that gives one branch's buffers other thresholds
# moves its registers against the port registers' spread and every hold
# check across that branch. The hold is the database's dont_touch, so it
# lasts from the tree stage through global routing's repair; the trim,
# which moves the tree on purpose (its clock-slew pass), releases it first.
proc ::liq::tree_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [::liq::net_driver $net]
        if {$driver ne "NULL"} {
            dict set cells [$driver getName] $driver
        }
    }
    return [dict values $cells]
}

proc ::liq::hold_tree {held} {
    set cells [::liq::tree_cells]
    if {![llength $cells]} {
        error "clock_common.tcl: no clock net has a driving cell"
    }
    foreach inst $cells {
        $inst setDoNotTouch $held
    }
    puts "clock_common.tcl: [llength $cells] tree cells [expr {$held ? "held" : "released"}]"
    return [llength $cells]
}
