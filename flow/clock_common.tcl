# ------------------------------------------------------------------------
# clock_common.tcl    Clock wire estimate and port-register query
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
