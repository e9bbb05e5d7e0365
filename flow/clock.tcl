# ------------------------------------------------------------------------
# clock.tcl    Branch balance, SRAM taps, port budgets and repair
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Tree buffer positions
# ------------------------------------------------------------------------

# The tree builder leaves a branch's buffers at its branch point: in run 09
# a BUFx12 drove 14 leaf buffers spread 70 um east of it, and the slew at
# their inputs reached 278 ps at typical. Each tree buffer moves to the
# median of the pins on its nets (its sinks and its driver), which shortens
# the many output wires and lengthens the one input wire. Three passes,
# since a move changes the pins that the buffers above and below see;
# moves under 2 um are left out. Legalization follows at the end of the
# stage. In a trial on run 09's placement the clock pins over 60 ps at
# typical fell from 310 to 237, and the worst from 334 to 288 ps.
proc ::liq::center_tree_buffers {passes min_move_um} {
    set block [ord::get_db_block]
    set min_move [::liq::dbu $min_move_um]
    set total 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] < 2} {
                continue
            }
            set middle [expr {[llength $xs] / 2}]
            set master [$inst getMaster]
            set x [expr {[lindex [lsort -integer $xs] $middle] - [$master getWidth] / 2}]
            set y [expr {[lindex [lsort -integer $ys] $middle] - [$master getHeight] / 2}]
            lassign [$inst getLocation] x0 y0
            if {abs($x - $x0) + abs($y - $y0) > $min_move} {
                $inst setLocation $x $y
                incr moved
            }
        }
        puts "clock.tcl: pass $pass moved $moved tree buffers"
        incr total $moved
    }
    if {$total == 0} {
        error "clock.tcl: no tree buffer was moved, so the tree has no clkbuf_ cells"
    }
}
::liq::center_tree_buffers 3 2.0
detailed_placement

# Slew at a clock-tree pin, in ps, at one corner
proc ::liq::tree_slew {pin corner} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [string trim [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]]
            if {![string is double -strict $text]} {
                error "clock.tcl: slew '$text' at [get_full_name $pin] can't be read"
            }
            set slew [expr {max($slew, $text)}]
        }
    }
    return $slew
}

# A tree buffer whose net reaches a pin at over 50 ps at the slow corner
# (sign-off holds clock pins to 60 ps at typical, and slow reads within a
# few ps of typical here) takes the next size of the tree's list. Clock
# gates and BUFx12 drivers are left as they are. On run 09's placement this
# took the pins over 60 ps from 237 to 223 after the moves above.
set_propagated_clock [all_clocks]
set next_size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set swaps {}
    foreach net [sta::find_all_clk_nets] {
        set driver {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                set worst [expr {max($worst, [::liq::tree_slew $pin slow])}]
            }
        }
        if {$driver ne {} && $worst > 50.0 && [dict exists $next_size [[$driver getMaster] getName]]} {
            lappend swaps [list [$driver getName] [dict get $next_size [[$driver getMaster] getName]]]
        }
    }
    foreach swap $swaps {
        replace_cell {*}$swap
    }
    puts "clock.tcl: slew round $round resized [llength $swaps] tree buffers"
    if {![llength $swaps]} {
        break
    }
}
detailed_placement

# ------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/balance.tcl

# ------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------

# Taps are the nets of the ungated tree of clk that drive leaf buffers,
# whose outputs drive flops only. Each SRAM is clocked a buffer stage
# ahead of the registers around it, which covers its 50 ps input hold and
# gives the read data that time back.
proc ::liq::is_buffer {inst} {
    set master [$inst getMaster]
    set outputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
    }]
    return [expr {[llength $outputs] == 1 && [regexp {^(BUF|CKINV|INV)} [$master getName]]}]
}

set taps {}
set frontier [list [$block findNet clk]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![::liq::is_buffer $inst]} {
                continue
            }
            set out [::liq::output_net $inst]
            if {$out eq "NULL"} {
                continue
            }
            lappend next $out
            # a buffer that drives flops only makes its input net a tap
            set flops 0
            set others 0
            foreach sink [$out getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
                    incr flops
                } else {
                    incr others
                }
            }
            if {$flops > 0 && $others == 0} {
                lappend taps [list $net $inst]
            }
        }
    }
    set frontier $next
}
if {[llength $taps] == 0} {
    error "clock.tcl: no tap found on the clk tree"
}

# The taps lie among the registers, up to 80 um from an SRAM, so each SRAM
# gets a buffer of its own beside its clock pins. It is fed from the net a
# level above the tap, which leaves the SRAM clocked a stage ahead.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_pins {}
set buffer_count 0
foreach entry $::liq::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne "clk"} {
        error "clock.tcl: $inst_name/$pin_name was on $net_name, not clk"
    }
    dict lappend sram_pins $inst_name $pin_name
}

dict for {inst_name pin_names} $sram_pins {
    set inst  [$block findInst $inst_name]
    set first [$inst findITerm [lindex $pin_names 0]]
    lassign [$first getAvgXY] found x y

    set best {}
    set best_distance {}
    foreach tap $taps {
        lassign $tap net leaf
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed $best
    set driver [::liq::net_driver $best]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set feed [::liq::input_net $driver]
    }

    set name    sram_clock_buffer_[incr buffer_count]
    set buffer  [odb::dbInst_create $block $buffer_master $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out_net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $out_net
    }
    puts [format "clock tap: %s %s from %s, leaf %.1f um away" $inst_name $pin_names [$feed getName] [::liq::um $best_distance]]
}
global_connect
detailed_placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------

# With the tree built, at_mean_arrival gives every port budget a reference
# pin at the mean clock arrival, so the SDC is read again before repair.
# ORFS has unset SDC_FILE by now, which is why the path has its own name.
set ::clock_tree_built 1
read_sdc $::env(NASEBERRY_SDC)

# The flow leaves scan_en free so that shift paths get hold repair. Its
# setup at the functional period means nothing (it is held low in func and
# timed at 10 ns in shift), so setup repair leaves it out. The exception is
# written into the stage's SDC and holds for the later stages too.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair takes the worst 2% of the failing endpoints, for at most
# 200 iterations (about 20 minutes, the first half of run 07's 40-minute
# repair, which took most of its gain). The misses left are in the RTL's
# own paths. The scan hops are then given their hold buffers in batches,
# and hold repair takes what is left.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 2 \
    -max_iterations 200 -verbose
source $::env(FLOW_DIR)/scan_hold.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew
