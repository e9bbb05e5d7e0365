# ------------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the ECO's changed nets
# ------------------------------------------------------------------------

# Kept outside the build: the routing stages now keep margins enough that
# no repair with new cells follows detailed routing. The Makefile of
# commit 0da1b85 runs this file in its eco stage, from flow/.

# Second session of the ECO stage. Every signal and clock net is routed
# again in detail from its global route: the unchanged nets from the
# global routes of the grt stage, which the database keeps, the changed
# ones from the ECO's incremental global routing. Fillers and decaps go
# back in afterwards.
#
# The router does not keep the wires that it finds. Given run 29's routed
# database with only the changed nets' wires taken off, it ran its track
# assignment over all 1.6 M guide segments and its first pass counted
# 3.3 M violations by 30% (an edits file that changed nothing stopped
# earlier, on DRT-1231 at a pin of an unchanged flop). Taking every wire
# off makes the session the grt stage's detailed routing again, with the
# same settings, which routed run 29 clean in 55 minutes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

set taken 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco_route: wires taken off $taken nets"

set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
puts "eco_route: detailed routing [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco_route: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
exec cp $::env(RESULTS_DIR)/5_4_eco_grt.sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
