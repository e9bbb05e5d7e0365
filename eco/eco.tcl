# ------------------------------------------------------------------------
# eco.tcl    ECO repair on the extracted routed database
# ------------------------------------------------------------------------

# Kept outside the build: the routing stages now keep margins enough that
# no repair with new cells follows detailed routing. The Makefile of
# commit 0da1b85 runs this file in its eco stage, from flow/.

# First of the ECO stage's three sessions (make eco). It reads the
# detailed router's database (ECO_INPUT), times it on its own extraction,
# applies the netlist fixes (flow/eco_fixes.tcl) and the edits file
# (ECO_EDITS), legalizes the new and resized cells around the locked rest,
# and writes the globally rerouted result as 5_4_eco_grt.odb.
# eco_route.tcl routes it in detail in a session of its own, since run
# 12's router, sharing this session with two corners' parasitics, ran out
# of memory at 48 GB. eco_report.tcl then extracts and times the routed
# result. Every figure of the stage is in reports/eco.rpt.
source $::env(FLOW_DIR)/eco_common.tcl
eco_open w
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
eco_timing_setup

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
source $::env(FLOW_DIR)/eco_fixes.tcl
eco_figures fixed
set start [clock seconds]
source $::env(ECO_EDITS)
note "edits ($::env(ECO_EDITS)): [expr {[clock seconds] - $start}] s"
eco_figures repaired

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
}
unlock_all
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
close $::log

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_grt.sdc
