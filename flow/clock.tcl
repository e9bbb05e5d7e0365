# ------------------------------------------------------------------------
# clock.tcl    Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------

# With the tree built, at_mean_arrival gives every port budget a reference
# pin at the mean clock arrival, so the SDC is read again before repair.
# ORFS has unset SDC_FILE by now, which is why the path has its own name.
set ::clock_tree_built 1
read_sdc $::env(NASEBERRY_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
