# ------------------------------------------------------------------------
# eco_trim.tcl    Threshold swaps on the routed database
# ------------------------------------------------------------------------

# Runs on the detailed router's database (5_5_eco_route.odb, copied from
# 5_3_fillcell.odb) and its extraction (flow/eco_report.tcl), in four
# passes: setup, clock-pin slew, hold and the port registers' clock
# arrivals. Each swaps cells between LVT and SLVT, whose cells have the
# same outline and pin shapes, so no wire changes and the database needs
# no routing. The session reads the extraction before the SDC, as
# sign-off does (the port budgets' reference pin is then chosen from
# arrivals with wire delay), and times SS, TT and FF: on run 31's final
# database this order gave -0.60 ps of hold at FF where sign-off read
# -0.57 ps.
source $::env(SCRIPTS_DIR)/util.tcl

set log [open $::env(REPORTS_DIR)/eco_trim.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts "eco_trim: $text"
}

# Corners
define_corners slow typical fast
foreach {corner files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                            fast $::env(BC_NLDM_LIB_FILES)] {
    foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $file
    }
}

read_db $::env(RESULTS_DIR)/5_5_eco_route.odb
# The tree has been held against repair since the tree stage; every pass
# here moves it on purpose.
source $::env(FLOW_DIR)/clock_common.tcl
::liq::hold_tree 0
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
proc read_parasitics {} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::spef
    }
}

# Parasitics, constraints, parasitics again: the nets whose arrivals the
# SDC asks for keep reduced models that its output loads would not reach.
# The scan enable's setup is left out, as in the ECO stage, since
# sign-off times it against the 10 ns period in shift mode.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(NASEBERRY_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
read_parasitics

# The target covers the metal fill of the finishing steps, which this
# extraction lacks (run 31's worst hold read +0.09 ps here and -0.57 ps
# in sign-off), with as much again in hand.
set hold_target 5.0
set setup_floor $::env(SETUP_SLACK_MARGIN)

proc figures {tag} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set below [count_below]
    note [format "%s: setup %.2f ps, hold %.2f ps, %d endpoints under %.1f ps of hold" \
              $tag $setup $hold $below $::hold_target]
    return [list $setup $hold $below]
}

# Slacks of find_timing_paths are in ps, those of worst_slack_cmd in seconds
proc count_below {} {
    llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::hold_target]
}

proc worst_hold_to {pin} {
    get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack
}

# Buffers and inverters on the clock path of a register pin, leaf first;
# with through_gates 0, only those below the nearest clock gate
proc clock_cells {register_pin {through_gates 1}} {
    set pin [clock_input [get_cells -of_objects $register_pin]]
    set cells {}
    while {[llength $pin]} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend cells $cell
            set pin $inputs
        } elseif {$through_gates && [llength [set gate_clock [clock_input $cell]]]} {
            set pin $gate_clock
        } else {
            break
        }
    }
    return $cells
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} {
            return $pin
        }
    }
    return {}
}

proc faster_master {cell} {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$faster] 0]
}

proc slower_master {cell} {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$slower] 0]
}

# Cells that drive the data side of the worst hold path to a pin
proc hold_data_cells {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set cells {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[string first / [get_full_name $point_pin]] >= 0 &&
            [get_property $point_pin direction] eq "output"} {
            lappend cells [get_cells -of_objects $point_pin]
        }
    }
    return $cells
}

# ------------------------------------------------------------------------
# Setup: SLVT twins on the data path
# ------------------------------------------------------------------------

# Each endpoint under the setup target, worst first, gets swaps on its
# worst path, the stage of largest delay first, until it reaches the
# target or no swap is left. A swap stays only when it raises the
# endpoint's slack and leaves the worst setup, the worst hold and the count
# of endpoints under the hold target no worse; it is undone otherwise.
set setup_target 5.0

proc worst_setup_to {pin} {
    get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack
}

# Cells that drive the data path to a pin, the stage of largest delay first
proc data_cells {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $point_pin]
        if {$previous ne "" && [string first / $name] >= 0 &&
            [get_property $point_pin direction] eq "output"} {
            lappend stages [list [expr {$arrival - $previous}] [get_cells -of_objects $point_pin]]
        }
        set previous $arrival
    }
    return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

lassign [figures "setup before"] setup hold below
set setup_swaps 0
set tried {}
for {set round 0} {$round < 50} {incr round} {
    set target ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_target] {
        set pin [get_property $path endpoint]
        if {[get_full_name $pin] ni $tried} {
            set target $pin
            break
        }
    }
    if {$target eq ""} {
        break
    }
    lappend tried [get_full_name $target]
    set first [worst_setup_to $target]
    set kept {}
    while {[set start [worst_setup_to $target]] < $setup_target} {
        set mended 0
        foreach cell [data_cells $target] {
            set faster [faster_master $cell]
            if {$faster eq "" || [get_full_name $cell] in $kept} {
                continue
            }
            set slower [get_lib_cells -of_objects $cell]
            replace_cell $cell $faster
            set now [worst_setup_to $target]
            set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
            set new_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
            set new_below [count_below]
            if {$now > $start + 0.05 && $new_setup >= $setup - 1e-3 && $new_hold >= $hold - 1e-3 &&
                $new_below <= $below} {
                note [format "%s %s -> %s: %s setup %.2f -> %.2f ps" [get_full_name $cell] \
                          [get_property $slower name] [get_property $faster name] \
                          [get_full_name $target] $start $now]
                lassign [list $new_setup $new_hold $new_below] setup hold below
                lappend kept [get_full_name $cell]
                incr setup_swaps
                set mended 1
                break
            }
            replace_cell $cell $slower
        }
        if {!$mended} {
            break
        }
    }
    if {$start < $setup_target} {
        note [format "%s stays under the setup target: %.2f -> %.2f ps" [get_full_name $target] $first $start]
    }
}
note "setup swaps: $setup_swaps"

# ------------------------------------------------------------------------
# Clock pins: SLVT twins on the driver of a slow clock net
# ------------------------------------------------------------------------

# Sign-off holds every register's clock pin to 60 ps of slew at typical.
# The routed clock nets can carry more capacitance than the tree stage's
# estimate, so each clock net whose register, clock-gate or SRAM clock
# pins reach clock_slew_target at typical gets its driver's SLVT twin,
# which drives harder on the same outline. A swap stays when it lowers
# the net's worst slew and leaves the worst setup (or the floor), the
# worst hold and the count under the hold target no worse.
set clock_slew_limit  60.0
set clock_slew_target [expr {$clock_slew_limit - 5.0}]

proc pin_slew {pin scene} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [string trim [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]]
            if {![string is double -strict $text]} {
                error "eco_trim.tcl: slew '$text' at [get_full_name $pin] can't be read"
            }
            set slew [expr {max($slew, $text)}]
        }
    }
    return $slew
}

# Clock nets with their driver and their sinks' clock pins
proc clock_sinks {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$driver eq {} || $driver eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [::liq::is_register $inst] &&
                [[$iterm getMTerm] getName] in {CLK clk}} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $pins]} {
            lappend nets [list $driver $pins]
        }
    }
    return $nets
}

proc net_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [pin_slew $pin typical])}]
    }
    return $worst
}

proc clock_slew_summary {tag nets} {
    set worst 0.0
    set over 0
    set count 0
    foreach entry $nets {
        foreach pin [lindex $entry 1] {
            set slew [pin_slew $pin typical]
            set worst [expr {max($worst, $slew)}]
            incr count
            if {$slew > $::clock_slew_limit} {
                incr over
            }
        }
    }
    note [format "%s: clock pins at typical, worst %.1f ps, %d of %d over %.0f ps" \
              $tag $worst $over $count $::clock_slew_limit]
}

lassign [figures "clock slew before"] setup hold below
set sinks [clock_sinks]
if {![llength $sinks]} {
    error "eco_trim.tcl: no clock net drives a register"
}
clock_slew_summary "clock slew before" $sinks
set slow_nets {}
foreach entry $sinks {
    lassign $entry driver pins
    set worst [net_slew $pins]
    if {$worst > $clock_slew_target} {
        lappend slow_nets [list $worst $driver $pins]
    }
}
set slew_swaps 0
foreach entry [lsort -real -decreasing -index 0 $slow_nets] {
    lassign $entry start driver_pin pins
    set cell [get_cells -of_objects $driver_pin]
    set driver [get_full_name $cell]
    set faster [faster_master $cell]
    if {$faster eq ""} {
        note [format "%s drives clock pins at %.1f ps and has no faster twin" $driver $start]
        continue
    }
    set slower [get_lib_cells -of_objects $cell]
    replace_cell $cell $faster
    set now [net_slew $pins]
    set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set new_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set new_below [count_below]
    if {$now < $start - 0.05 && $new_hold >= $hold - 1e-3 && $new_below <= $below &&
        $new_setup >= min($setup, $setup_floor)} {
        note [format "%s %s -> %s: clock pins %.1f -> %.1f ps" $driver [get_property $slower name] \
                  [get_property $faster name] $start $now]
        lassign [list $new_setup $new_hold $new_below] setup hold below
        incr slew_swaps
    } else {
        replace_cell $cell $slower
        note [format "%s stays: its twin gives %.1f ps against %.1f ps, or costs setup or hold" $driver $now $start]
    }
}
note "clock slew swaps: $slew_swaps"
clock_slew_summary "clock slew after" $sinks

# ------------------------------------------------------------------------
# Hold: SLVT twins on the capture clock
# ------------------------------------------------------------------------

# Each endpoint under the target, worst first, gets the first swap on its
# capture clock that raises its slack and leaves the design's worst hold,
# its count of endpoints under the target and its worst setup no worse.
# An endpoint that a swap raised but left under the target comes round
# again; one that no swap raises is not tried again.
lassign [figures "hold before"] setup hold below
set swaps 0
set tried {}
for {set round 0} {$round < 400} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $hold_target]
    set target ""
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_full_name $pin] ni $tried} {
            set target $pin
            break
        }
    }
    if {$target eq ""} {
        break
    }
    lappend tried [get_full_name $target]
    set start [worst_hold_to $target]
    set mended 0
    foreach cell [clock_cells $target] {
        set faster [faster_master $cell]
        if {$faster eq ""} {
            continue
        }
        set slower [get_lib_cells -of_objects $cell]
        replace_cell $cell $faster
        set now [worst_hold_to $target]
        set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set new_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
        set new_below [count_below]
        if {$now > $start && $new_hold >= $hold - 1e-3 && $new_below <= $below &&
            $new_setup >= min($setup, $setup_floor)} {
            note [format "%s %s -> %s: %s %.2f -> %.2f ps" [get_full_name $cell] [get_property $slower name] \
                      [get_property $faster name] [get_full_name $target] $start $now]
            lassign [list $new_setup $new_hold $new_below] setup hold below
            incr swaps
            set mended 1
            break
        }
        replace_cell $cell $slower
    }
    # Where no capture-clock swap serves, an SLVT cell on the hold path's
    # own data side takes its LVT twin, which is slower on the same outline.
    if {!$mended} {
        foreach cell [hold_data_cells $target] {
            set slower [slower_master $cell]
            if {$slower eq ""} {
                continue
            }
            set faster [get_lib_cells -of_objects $cell]
            replace_cell $cell $slower
            set now [worst_hold_to $target]
            set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
            set new_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
            set new_below [count_below]
            if {$now > $start && $new_hold >= $hold - 1e-3 && $new_below <= $below &&
                $new_setup >= min($setup, $setup_floor)} {
                note [format "%s %s -> %s: %s %.2f -> %.2f ps" [get_full_name $cell] [get_property $faster name] \
                          [get_property $slower name] [get_full_name $target] $start $now]
                lassign [list $new_setup $new_hold $new_below] setup hold below
                incr swaps
                set mended 1
                break
            }
            replace_cell $cell $faster
        }
    }
    if {!$mended} {
        note [format "no swap raises %s (%.2f ps)" [get_full_name $target] $start]
    } else {
        set tried [lrange $tried 0 end-1]
    }
}
note "hold swaps: $swaps"

# ------------------------------------------------------------------------
# Port registers: SLVT twins on a late clock path
# ------------------------------------------------------------------------

# Sign-off holds each register on a port path within 5% of the clk period
# (47.05 ps) of the mean clock arrival of all clk registers, at every
# corner, each arrival taken midway between its early and late latency.
# The SDC sources sign-off's clock-arrival helper, which computes that
# mean. The ECO stage's leaf fix judges leaves against the port registers'
# own mean, which lay 44 ps later than the mean of all registers on run 34,
# so a few port registers at the late end stayed 0.2 ps over. Here each
# port register later than port_target at any corner gets SLVT twins on
# its clock path below its clock gate, leaf first, so that a swap moves a
# branch and not the mean. A swap stays when it makes the register
# earlier at that corner and leaves the worst setup (or the floor), the
# worst hold and the count under the hold target no worse. The target
# leaves 5 ps for the fill and sign-off's own extraction.
set port_limit  [expr {0.05 * 941.0}]
set port_target [expr {$port_limit - 5.0}]

proc port_offsets {pin means} {
    set offsets {}
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        error "eco_trim.tcl: [get_full_name $pin] has no clk latency"
    }
    dict for {corner time} [dict get $found clk] {
        dict set offsets $corner [expr {1e12 * ($time - [dict get $means $corner])}]
    }
    return $offsets
}

proc port_worst {offsets} {
    set worst {}
    dict for {corner offset} $offsets {
        if {$worst eq {} || $offset > [lindex $worst 1]} {
            set worst [list $corner $offset]
        }
    }
    return $worst
}

proc port_spread {tag} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        error "eco_trim.tcl: clk has no propagated latency"
    }
    # The database escapes the brackets of flattened names; the timer doesn't.
    set ports {}
    foreach key [dict keys [::liq::port_registers]] {
        dict set ports [string map {\\ ""} $key] 1
    }
    set late {}
    set count 0
    foreach corner [dict keys $means] {
        set high($corner) -1e9
        set low($corner) 1e9
    }
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {![regsub {/CLK$} $name {} inst] || ![dict exists $ports $inst]} {
            continue
        }
        incr count
        dict for {corner time} $corners {
            set offset [expr {1e12 * ($time - [dict get $means $corner])}]
            set high($corner) [expr {max($high($corner), $offset)}]
            set low($corner) [expr {min($low($corner), $offset)}]
            if {$offset > $::port_target} {
                dict set late $name $pin
            }
        }
    }
    if {!$count} {
        error "eco_trim.tcl: no port register has a clk latency"
    }
    foreach corner [dict keys $means] {
        note [format "%s: port registers at %s, mean %.1f ps, %+.2f to %+.2f ps (%d registers)" \
                  $tag $corner [expr {1e12 * [dict get $means $corner]}] $low($corner) $high($corner) $count]
        if {$low($corner) < -$::port_target} {
            note [format "%s: port registers at %s reach %+.2f ps, under -%.2f ps" $tag $corner $low($corner) $::port_target]
        }
    }
    return [list $means $late]
}

lassign [figures "port before"] setup hold below
lassign [port_spread "port before"] means late
set port_swaps 0
dict for {name pin} $late {
    set offsets [port_offsets $pin $means]
    lassign [port_worst $offsets] corner start
    if {$start <= $port_target} {
        continue
    }
    foreach cell [clock_cells $pin 0] {
        set faster [faster_master $cell]
        if {$faster eq ""} {
            continue
        }
        set slower [get_lib_cells -of_objects $cell]
        replace_cell $cell $faster
        set now [dict get [port_offsets $pin $means] $corner]
        set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set new_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
        set new_below [count_below]
        if {$now < $start - 0.05 && $new_hold >= $hold - 1e-3 && $new_below <= $below &&
            $new_setup >= min($setup, $setup_floor)} {
            note [format "%s %s -> %s: %s at %s %+.2f -> %+.2f ps" [get_full_name $cell] [get_property $slower name] \
                      [get_property $faster name] $name $corner $start $now]
            lassign [list $new_setup $new_hold $new_below] setup hold below
            incr port_swaps
            lassign [port_worst [port_offsets $pin $means]] corner start
            if {$start <= $port_target} {
                break
            }
            continue
        }
        replace_cell $cell $slower
    }
    if {$start > $port_target} {
        note [format "%s stays over the port target at %s: %+.2f ps" $name $corner $start]
    }
}
note "port swaps: $port_swaps"
port_spread "port after"
figures after
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 2 > $::env(REPORTS_DIR)/eco_trim_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 2 > $::env(REPORTS_DIR)/eco_trim_paths.rpt
report_checks -path_delay min -corner typical -format full_clock_expanded -digits 2 >> $::env(REPORTS_DIR)/eco_trim_paths.rpt
close $log

orfs_write_db $::env(RESULTS_DIR)/5_7_eco_trim.odb
exec cp $::env(RESULTS_DIR)/5_5_eco_route.sdc $::env(RESULTS_DIR)/5_7_eco_trim.sdc
