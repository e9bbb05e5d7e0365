# ------------------------------------------------------------------------
# eco.tcl    One ECO round on the routed database
# ------------------------------------------------------------------------

# Usage: make eco (ORFS run target). The round reads the detailed router's
# database (ECO_INPUT, 5_3_fillcell.odb), extracts it with the platform's
# RC rules, and times it with the extracted parasitics at the slow and the
# fast corner. The edits file (ECO_EDITS, flow/eco_timing.tcl by default)
# then changes the netlist with ordinary commands. Unchanged cells stay
# where they are; only the nets whose pins changed or moved are rerouted.
# The result is written as 5_4_eco.odb. Every figure quoted from this
# stage is in reports/eco.rpt. Run 12's detailed routing here ran out of
# memory at 48 GB: the router needs a session of its own, without the two
# corners' parasitics, before this stage can join make gds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set report  $::env(REPORTS_DIR)/eco.rpt
set log     [open $report w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts "eco: $text"
}

read_db $results/$::env(ECO_INPUT)
set block [ord::get_db_block]

# The tree is built: the SDC's port budgets refer to the mean arrival, and
# the clocks propagate. The scan enable is free here, as in the tree
# stage, so that shift paths keep their hold repair; its setup at the
# functional period is left out (it is timed at 10 ns in shift mode).
set ::clock_tree_built 1
read_sdc $::env(NASEBERRY_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# The technology LEF gives the cuts no resistance; the extractor takes
# them from the layers, so the platform's via values (kOhm) are set there
# in ohms.
set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $setrc] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kohm]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer ne "NULL"} {
            $layer setResistance [expr {$kohm * 1000.0}]
        }
    }
}
close $setrc
define_process_corner -ext_model_index 0 X

proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    set start [clock seconds]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    note "$tag: extracted and read in [expr {[clock seconds] - $start}] s"
}

proc eco_figures {tag} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set tns   [sta::total_negative_slack_cmd max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    note [format "%s: setup %.1f ps (TNS %.1f ns), hold %.1f ps, slew pins %d, capacitance pins %d" \
        $tag [expr {$setup * 1e12}] [expr {$tns * 1e9}] [expr {$hold * 1e12}] $slew $cap]
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_paths_$tag.rpt
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/eco_paths_$tag.rpt
}

eco_extract before
eco_figures before

# The fill cells (spacers and decaps) come out before the other cells are
# locked; filler_placement puts them back at the end.
remove_fillers

# Snapshot of every net's pins, with their cells' masters and places: a
# net is rerouted when any of them changes, since a resized cell's pin
# shapes differ too.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }]
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list [$inst getName] [[$inst getMaster] getName]]
    }
}
set cells_before [llength [$block getInsts]]

source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental
set start [clock seconds]
source $::env(ECO_EDITS)
note "edits ($::env(ECO_EDITS)): [expr {[clock seconds] - $start}] s"

# New and resized cells are legalized around the unchanged ones, which
# stay locked. A resized cell is unlocked first: locked, it would overlap
# its neighbours where it grew, which stopped run 12's first attempts
# (DPL-0036). Should legalization still fail within 60 um and 20 um, every
# cell is unlocked, so that the placer may shift them as little as it needs.
set resized 0
# Cells are looked up by name, since the repair may have removed some.
foreach entry $locked {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
note "resized cells unlocked for legalization: $resized"
proc unlock_all {} {
    foreach entry $::locked {
        set inst [[ord::get_db_block] findInst [lindex $entry 0]]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
    note "legalization around locked cells failed ($message); old cells unlocked"
    unlock_all
    detailed_placement
} else {
    unlock_all
}
check_placement

# Rewire the nets whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rewired
    }
}
note "cells [expr {[llength [$block getInsts]] - $cells_before}] added (fillers out), $rewired nets to reroute"
global_route -end_incremental -allow_congestion
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
note "detailed routing [expr {[clock seconds] - $start}] s"
filler_placement $::env(FILL_CELLS)
global_connect

eco_extract after
eco_figures after
close $log

orfs_write_db $results/5_4_eco.odb
write_sdc -no_timestamp $results/5_4_eco.sdc
