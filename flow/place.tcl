# ------------------------------------------------------------------------
# place.tcl    Strips, scan chains and report after global placement
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# The port registers held in the strips during global placement (the only
# FIRM standard cells) are freed inside an inclusive region of their strip.
# Port buffers were inserted after the registers were packed, so each joins
# the strip of its register and moves next to it, and detailed placement
# legalizes it there.
lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
set strips [dict create \
    west_strip [list $core_x0 [expr {$core_x0 + $::liq::strip_um}]] \
    east_strip [list [expr {$core_x1 - $::liq::strip_um}] $core_x1]]

dict for {group_name span} $strips {
    lassign $span x0 x1
    set region [odb::dbRegion_create [ord::get_db_block] $group_name]
    odb::dbBox_create $region [::liq::dbu $x0] [::liq::dbu $core_y0] [::liq::dbu $x1] [::liq::dbu $core_y1]
    set group [odb::dbGroup_create $region $group_name]
    foreach inst [[ord::get_db_block] getInsts] {
        set x [::liq::um [lindex [$inst getLocation] 0]]
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
            && $x >= $x0 && $x < $x1} {
            $inst setPlacementStatus PLACED
            $group addInst $inst
        }
    }
    set added 0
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
                    if {[$register getGroup] eq $group} {
                        $group addInst $buffer
                        lassign [$register getLocation] x y
                        $buffer setOrient [$register getOrient]
                        $buffer setLocation $x $y
                        incr added
                        break
                    }
                }
            }
        }
    }
    puts "place.tcl: $added port buffers joined $group_name"
}

# The scan enable tree was held for global placement only.
unset_dont_touch [get_cells scan_enable_tree_*]
unset_dont_touch [get_nets scan_enable_tree_*]
unset_dont_touch [get_nets -of_objects [get_pins scan_enable_tree_*/A]]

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
