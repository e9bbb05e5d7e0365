# ------------------------------------------------------------------------
# clock.tcl    Branch balance, SRAM taps, port budgets and repair
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_common.tcl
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

# A tree buffer whose net reaches a pin at over 45 ps at the slow corner
# (sign-off holds clock pins to 60 ps at typical, and slow reads within a
# few ps of typical here) takes the next size of the tree's list. The
# routed clock nets carry 10 to 13% more capacitance than this estimate,
# and a few up to 2.5 times as much, hence the 15 ps in hand. Clock gates
# and BUFx12 drivers are left as they are.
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
        if {$driver ne {} && $worst > 45.0 && [dict exists $next_size [[$driver getMaster] getName]]} {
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

# The upper nets of the gated branches still ran 100 to 180 um with a
# handful of sinks, at up to 208 ps of slew (run 14's third trial), where
# resizing has nothing larger than BUFx12 to offer. Their long wires get
# repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement

# ------------------------------------------------------------------------
# Clock gate sizes
# ------------------------------------------------------------------------

# The RTL instantiates ICGx1, which drove its branch's root buffer at up to
# 230 ps of slew in run 11. A gate whose net reaches a pin at over 40 ps at
# the slow corner takes the next size. ICGx2 is left out, since it is slower
# than ICGx1 below 20 fF, and ICGx8DC comes last because its clock pin
# loads the tree above with three times the capacitance. The larger gates
# are on the Makefile's DONT_USE_CELLS, which keeps repair from choosing
# them, so the masters are swapped in the database, and repair leaves
# them alone with the rest of the tree (::liq::hold_tree).
set gate_sizes {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L
                ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
proc ::liq::net_worst_slew {net corner} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
            set worst [expr {max($worst, [::liq::tree_slew $pin $corner])}]
        }
    }
    return $worst
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set swaps {}
    foreach gate $gates {
        set master_name [[$gate getMaster] getName]
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL" || ![dict exists $gate_sizes $master_name]} {
            continue
        }
        if {[::liq::net_worst_slew $net slow] > 40.0} {
            lappend swaps [list $gate [dict get $gate_sizes $master_name]]
        }
    }
    foreach swap $swaps {
        lassign $swap gate master_name
        $gate swapMaster [[ord::get_db] findMaster $master_name]
    }
    puts "clock.tcl: gate round $round resized [llength $swaps] clock gates"
    if {![llength $swaps]} {
        break
    }
}
set gate_count {}
foreach gate $gates {
    dict incr gate_count [[$gate getMaster] getName]
}
puts "clock.tcl: clock gates by size: $gate_count"
detailed_placement

# ------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/balance.tcl

# ------------------------------------------------------------------------
# Port register leaves
# ------------------------------------------------------------------------

proc ::liq::is_buffer {inst} {
    set master [$inst getMaster]
    set outputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
    }]
    return [expr {[llength $outputs] == 1 && [regexp {^(BUF|CKINV|INV)} [$master getName]]}]
}

# Sign-off holds the registers on port paths of clk within 5% of the period
# of their mean clock arrival at every corner (47 ps), and the project to
# 30 ps. On every leaf net that mixes them with other registers they move
# to a leaf buffer of their own, a sibling of the leaf's driver (or a child,
# where a clock gate drives the leaf). Each such leaf is then brought to
# the mean arrival of all clk registers at the slow corner by a chain of
# buffers ahead of it. Late leaves are left as they are: hanging them a
# level higher loaded the upper nets with long wires, which made the whole
# tree later in each round (up to +509 ps after four rounds).
namespace eval ::liq {
    variable port_tolerance_ps 10.0
    variable port_step_ps      18.0
    variable port_rounds       3
}

set port_registers [::liq::port_registers]
set port_leaves {}
set port_split 0
# The skew report crashed here in run 17 (signal 11 in
# ClkSkew::srcLatency), so arrivals are brought up to date directly.
estimate_parasitics -placement
sta::find_timing -full_update
set leaf_nets {}
dict for {name unused} $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {[::liq::clk_arrival [sta::find_pin $name/CLK]] eq {}} {
        continue
    }
    dict lappend leaf_nets [[$clock_pin getNet] getName] $clock_pin
}
dict for {net_name pins} $leaf_nets {
    set net [$block findNet $net_name]
    set driver [::liq::net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == [llength $pins] && [::liq::is_buffer $driver]} {
        dict set port_leaves [$driver getName] [[lindex $pins 0] getInst]
        continue
    }
    if {[::liq::is_buffer $driver]} {
        set feed   [::liq::input_net $driver]
        set master [$driver getMaster]
    } else {
        set feed   $net
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    }
    set xs [lsort -integer [lmap pin $pins {lindex [$pin getAvgXY] 1}]]
    set ys [lsort -integer [lmap pin $pins {lindex [$pin getAvgXY] 2}]]
    set middle [expr {[llength $pins] / 2}]
    set name   clock_port_[incr port_split]
    set leaf   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $leaf setLocation [lindex $xs $middle] [lindex $ys $middle]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $feed
    [$leaf findITerm Y] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    dict set port_leaves $name [[lindex $pins 0] getInst]
}
puts "clock.tcl: [dict size $port_leaves] port register leaves, $port_split of them new"

# A leaf's arrival is that of its first register
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_target {}
for {set round 1} {$round <= $::liq::port_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update

    if {$port_target eq {}} {
        set times {}
        set index 0
        foreach pin [all_registers -clock_pins] {
            if {[incr index] % 4 == 0} {
                set time [::liq::clk_arrival $pin]
                if {$time ne {}} {
                    lappend times $time
                }
            }
        }
        set port_target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    set early 0
    set late 0
    set offsets {}
    dict for {name register} $port_leaves {
        set leaf [$block findInst $name]
        set clock_pin [$register findITerm CLK]
        if {[::liq::net_driver [$clock_pin getNet]] ne $leaf} {
            continue
        }
        set time [::liq::clk_arrival [sta::find_pin [$register getName]/CLK]]
        if {$time eq {}} {
            continue
        }
        set offset [expr {$time - $port_target}]
        lappend offsets $offset
        if {$offset < -$::liq::port_tolerance_ps} {
            set count [expr {max(1, int(round(-$offset / $::liq::port_step_ps)))}]
            ::liq::insert_chain [$leaf findITerm A] $count $port_master clock_port_delay
            incr early
        } elseif {$offset > $::liq::port_tolerance_ps} {
            incr late
        }
    }
    if {![llength $offsets]} {
        error "clock.tcl: no port register leaf sees a clk arrival"
    }
    puts [format "clock port round %d: target %.1f ps, leaf offsets %.1f to %.1f ps, %d early, %d late" \
        $round $port_target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $early $late]
    if {$early == 0} {
        break
    }
}
detailed_placement

# ------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------

# Taps are the nets of the ungated tree of clk that drive leaf buffers,
# whose outputs drive flops only. Each SRAM is clocked a buffer stage
# ahead of the registers around it, which covers its 50 ps input hold and
# gives the read data that time back.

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

# The taps lie among the registers, up to 100 um from an SRAM. In run 11
# each SRAM's buffer stood beside its clock pins and hung that long wire on
# the net above the tap, and the leaves under three such nets came 75 ps
# after the rest. Each SRAM now gets two buffers: a BUFx8 beside the driver
# of the net it is fed from, which keeps that net short, and a BUFx8 beside
# the clock pins (a BUFx4 left the receive buffer's pins at 80 ps). It is fed two levels above a tap, from the feed whose
# driver stands nearest the SRAM, so the SRAM is still
# clocked a stage ahead of the registers around it, which covers its 50 ps
# input hold and gives the read data that time back.
set near_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set far_master  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_pins {}
set sram_taps {}
set buffer_count 0
foreach entry $::liq::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne "clk"} {
        error "clock.tcl: $inst_name/$pin_name was on $net_name, not clk"
    }
    dict lappend sram_pins $inst_name $pin_name
}

proc ::liq::place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

dict for {inst_name pin_names} $sram_pins {
    set inst  [$block findInst $inst_name]
    set first [$inst findITerm [lindex $pin_names 0]]
    lassign [$first getAvgXY] found x y

    # nearest feed two levels above a tap
    set best {}
    foreach tap $taps {
        lassign $tap net leaf
        lassign [$leaf getLocation] near_x near_y
        set feed $net
        for {set level 0} {$level < 2} {incr level} {
            set driver [::liq::net_driver $feed]
            if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                break
            }
            lassign [$driver getLocation] near_x near_y
            set feed [::liq::input_net $driver]
        }
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $feed $near_x $near_y]
        }
    }
    lassign $best distance feed near_x near_y

    set name     sram_clock_buffer_[incr buffer_count]
    set near     [odb::dbInst_create $block $near_master ${name}_near]
    set far      [odb::dbInst_create $block $far_master $name]
    set near_net [odb::dbNet_create $block ${name}_near_net]
    set out_net  [odb::dbNet_create $block ${name}_net]
    $near_net setSigType CLOCK
    $out_net setSigType CLOCK
    ::liq::place_at $near $near_x $near_y
    ::liq::place_at $far $x $y
    [$near findITerm A] connect $feed
    [$near findITerm Y] connect $near_net
    [$far findITerm A] connect $near_net
    [$far findITerm Y] connect $out_net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $out_net
    }
    lappend sram_taps [list $near $inst [lindex $pin_names 0]]
    puts [format "clock tap: %s %s from %s, wire %.1f um" $inst_name $pin_names [$feed getName] [::liq::um $distance]]
}

# The two buffers and their wires take 84 to 108 ps, so that a feed two
# levels above a tap clocked the SRAMs 30 to 58 ps after the registers'
# mean arrival on run 20's placement (20 to 75 ps at global route on run
# 19, where the receive buffer's read data into the tracker's row clock
# gates became the worst path). Each near buffer then climbs the ungated
# tree, one non-inverting buffer a round, until its SRAM is clocked no
# later than sram_lead_ps before the mean arrival that the port leaves
# were brought to, or it reaches the root. The SRAMs' own input paths set
# the lead: on run 19's global route, before repair, their setup slack was
# -18 to +51 ps and their hold slack -68 to +3 ps, so that an earlier
# clock trades the first for the second, and the lead is none.
namespace eval ::liq {
    variable sram_lead_ps       0.0
    variable sram_tolerance_ps 10.0
    variable sram_rounds       6
}
for {set round 1} {$round <= $::liq::sram_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update
    set sram_target [expr {$port_target - $::liq::sram_lead_ps}]
    set climbed 0
    set offsets {}
    foreach tap $sram_taps {
        lassign $tap near inst pin_name
        set time [::liq::clk_arrival [sta::find_pin [$inst getName]/$pin_name]]
        if {$time eq {}} {
            error "clock.tcl: [$inst getName]/$pin_name sees no clk arrival"
        }
        set offset [expr {$time - $sram_target}]
        lappend offsets $offset
        if {$offset <= $::liq::sram_tolerance_ps} {
            continue
        }
        set driver [::liq::net_driver [[$near findITerm A] getNet]]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set up [::liq::input_net $driver]
        [$near findITerm A] disconnect
        [$near findITerm A] connect $up
        lassign [$driver getLocation] near_x near_y
        ::liq::place_at $near $near_x $near_y
        incr climbed
    }
    puts [format "sram clock round %d: target %.1f ps, offsets %.1f to %.1f ps, %d near buffers climbed" \
        $round $sram_target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $climbed]
    if {!$climbed} {
        break
    }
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
# setup at the functional period means nothing, because sign-off holds it
# low in func and times it against the 10 ns period in shift, so setup
# repair leaves it out. The exception is written into the stage's SDC and
# holds for the later stages too.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

::liq::hold_tree 1

# Setup repair takes the worst 2% of the failing endpoints, for at most
# 200 iterations (about 20 minutes, the first half of run 07's 40-minute
# repair, which took most of its gain). The misses left are in the RTL's
# own paths. The scan hops are then given their hold buffers in batches,
# the input ports' registers their delay cells, and hold repair takes what
# is left.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 2 \
    -max_iterations 200 -verbose
source $::env(FLOW_DIR)/scan_hold.tcl
source $::env(FLOW_DIR)/port_hold.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The tree's cells stay where they are while the hold buffers are
# legalized. Run 16's hold buffers (8,848) and port leaves filled the east
# strip beyond the legalizer's default window (175 cells unplaced,
# DPL-0036), and a wider window then moved the balance buffers of a clock
# gate apart, which put 200 ps more on that branch (-199.1 ps of hold). The
# data cells alone get the wider window.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [::liq::net_driver $net]
    if {$driver ne "NULL" && [$driver getPlacementStatus] eq "PLACED"} {
        $driver setPlacementStatus FIRM
        lappend tree_cells $driver
    }
}
puts "clock.tcl: [llength $tree_cells] tree cells held during legalization"
if {[catch {detailed_placement} message]} {
    puts "clock.tcl: legalization failed ($message), trying again within 60 x 30 um"
    detailed_placement -max_displacement {60 30}
}
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
