# ------------------------------------------------------------------------
# eco_common.tcl    Report, timing set-up and extraction of the ECO
# ------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_open {mode} {
    set ::log [open $::env(REPORTS_DIR)/eco.rpt $mode]
}

proc note {text} {
    puts $::log $text
    flush $::log
    puts "eco: $text"
}

# The tree is built: the SDC's port budgets refer to the mean arrival, and
# the clocks propagate. The scan enable is free here, as in the tree
# stage, so that shift paths keep their hold repair. Its setup at the
# functional period is left out, since sign-off times it against the 10 ns
# period in shift mode.
proc eco_timing_setup {} {
    set ::clock_tree_built 1
    read_sdc $::env(NASEBERRY_SDC)
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports scan_en]
    source $::env(LAYER_PARASITICS_FILE)

    # The technology LEF gives the cuts no resistance. The extractor takes
    # them from the layers, so the platform's via values (kOhm) are set
    # there in ohms.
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
}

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
