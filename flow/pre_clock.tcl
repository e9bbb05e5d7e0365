# ------------------------------------------------------------------------
# pre_clock.tcl    Clock wires and SRAM clock pins before the tree
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_common.tcl

::liq::clock_wire_rc

source $::env(FLOW_DIR)/gate_clone.tcl

# Clock gates at their registers
# Placement leaves a clock gate beside its enable logic, 53 um on average
# and up to 132 um from the registers it clocks (run 11), so its branch
# began with a long wire. Each gate moves to the centroid of the pins that
# it clocks, or to the nearest of those pins when the centroid falls on a
# macro. The enable wire grows by as much, which the stage's setup repair
# takes up.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set moved_gates 0
set moved_distance 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    if {![llength $points]} {
        continue
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    foreach box $macro_boxes {
        if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
            set points [lsort -integer -index 2 [lmap point $points {
                list {*}$point [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
            }]]
            lassign [lindex $points 0] cx cy
            break
        }
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set x [expr {$cx - [$master getWidth] / 2}]
    set y [expr {$cy - [$master getHeight] / 2}]
    incr moved_distance [expr {abs($x - $x0) + abs($y - $y0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_gates
}
if {!$moved_gates} {
    error "pre_clock.tcl: no clock gate found"
}
puts [format "pre_clock: %d clock gates moved to their registers, %.1f um on average" \
    $moved_gates [expr {[::liq::um $moved_distance] / $moved_gates}]]

# The tree builder would put the SRAMs on a macro tree of their own, with
# arrivals far from the registers'. Their clock pins come off the net here
# and are tapped from the register tree afterwards, in clock.tcl.
set ::liq::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_clock.tcl: [$inst getName]/$pin has no net"
        }
        lappend ::liq::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::liq::macro_clock_pins] != 14} {
    error "pre_clock.tcl: expected 14 SRAM clock pins, found [llength $::liq::macro_clock_pins]"
}
puts "pre_clock: [llength $::liq::macro_clock_pins] SRAM clock pins taken off the tree"
