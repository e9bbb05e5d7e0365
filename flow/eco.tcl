# ------------------------------------------------------------------------
# eco.tcl    One ECO round on the routed database
# ------------------------------------------------------------------------

# Usage: make eco ECO_EDITS=eco/NAME.tcl (ORFS run target)
# The edits file changes the netlist with ordinary commands. The round
# keeps unchanged cells where they are, and reroutes only the nets whose
# pins changed or moved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(NASEBERRY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Snapshot of every cell's place and every net's pins
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]}]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Rewire the nets whose pins changed
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]}]]
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_verilog $::env(RESULTS_DIR)/6_1_eco.v
