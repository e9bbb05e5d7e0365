# ------------------------------------------------------------------------
# eco_report.tcl    Extraction and timing of the routed database
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco_common.tcl
eco_open a
read_db $::env(RESULTS_DIR)/5_5_eco_route.odb
eco_timing_setup
eco_extract after
eco_figures after
close $::log
