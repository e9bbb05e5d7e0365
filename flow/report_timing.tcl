# ------------------------------------------------------------------------
# report_timing.tcl    Functional-mode timing of a placed or routed database
# ------------------------------------------------------------------------

# The flow's own reports time scan_en as a free input. This session reads
# the sign-off SDC in func mode, as the run records quote it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# After the tree stage the clocks propagate and the port budgets count
# from the mean arrival. A global-routed database is timed on its routes.
set stage [file rootname [file tail $::env(CHECK_ODB)]]
if {![string match {[23]_*} $stage]} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set path $::env(REPORTS_DIR)/func_timing.rpt
report_worst_slack -max > $path
report_tns >> $path
report_worst_slack -min >> $path
report_checks -path_delay max -group_path_count 6 -format end >> $path
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $path
report_checks -path_delay min -group_path_count 6 -format end >> $path
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $path
puts [exec cat $path]
