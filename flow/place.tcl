# ------------------------------------------------------------------------
# place.tcl    Strips, scan chains and report after global placement
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# The port registers held in the strips during global placement (the only
# FIRM standard cells) are freed for legalization, which moves them by a
# site or two at most. A region around each strip would keep them there,
# but detailed placement treats a region as a fence for every other cell
# and failed (DPL-0036) on the cells already placed in the strips.
# Port buffers were inserted after the registers were packed, so each moves
# next to its register.
# The partial blockages of the east band and the tracker band
# (regions.tcl) served global placement only; the macro channels'
# blockages (maximum density 0) stay.
set bands 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr bands
    }
}
if {$bands != 2} {
    error "place.tcl: expected two partial blockages from global placement, found $bands"
}

set strip_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        dict set strip_registers [$inst getName] 1
    }
}

set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
            continue
        }
        foreach other [$buffer getITerms] {
            set next_net [$other getNet]
            if {$next_net eq "NULL" || $next_net eq $net || [$next_net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach neighbour [$next_net getITerms] {
                set register [$neighbour getInst]
                if {[dict exists $strip_registers [$register getName]]} {
                    lassign [$register getLocation] x y
                    $buffer setOrient [$register getOrient]
                    $buffer setLocation $x $y
                    incr moved
                    break
                }
            }
        }
    }
}
puts "place.tcl: [dict size $strip_registers] strip cells freed, $moved port buffers moved to them"

# The scan enable tree was built on the positions before global placement,
# and the placer spread its loads apart (leaves with 90 fF of wire). It is
# built again on the placed cells and left free for sizing. remove_buffers
# strips every buffer when its list is empty or holds objects rather than
# names, hence the names and the guard.
proc release_scan_enable_tree {} {
    unset_dont_touch [get_cells scan_enable_tree_*]
    unset_dont_touch [get_nets scan_enable_tree_*]
    unset_dont_touch [get_nets -of_objects [get_pins scan_enable_tree_*/A]]
}

release_scan_enable_tree
set tree [get_cells -quiet scan_enable_tree_*]
if {[llength $tree]} {
    remove_buffers {*}[lmap cell $tree {get_full_name $cell}]
}
source $::env(FLOW_DIR)/scan_enable.tcl
release_scan_enable_tree

source $::env(FLOW_DIR)/chains.tcl

# Port, scan and repair buffers join the supply nets.
global_connect

# Placement report
set report [open $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt w]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts $report [format "worst setup slack %-4s  %8.1f ps" $corner [worst_slack -corner $corner -max]]
    puts $report [format "worst hold slack  %-4s  %8.1f ps" $corner [worst_slack -corner $corner -min]]
}
puts $report [format "setup TNS slow        %8.1f ps" [total_negative_slack -corner slow -max]]

set placed_area 0.0
set slvt        0
set cells       0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[::liq::um [$master getWidth]] * [::liq::um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $report [format "utilization           %8.1f %%" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "cells                 %8d" $cells]
puts $report [format "SLVT share            %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt]

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
