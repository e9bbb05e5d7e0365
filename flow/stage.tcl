# ------------------------------------------------------------------------
# stage.tcl    Restart the flow at the first changed stage
# ------------------------------------------------------------------------

# Usage: tclsh flow/stage.tcl prepare|record LAST_STAGE
# ORFS rebuilds by file date. Each stage here gets a content hash of its
# inputs, chained to the stage before it. prepare deletes the results from
# the first stage whose hash changed onwards and touches the results of the
# unchanged stages in order, so that make rebuilds exactly the changed part.
# record stores the hashes of the stages that have their final result.

lassign $argv action last_stage

set project_dir [file normalize [file dirname [info script]]/..]
cd $project_dir
set work_dir    [expr {[info exists ::env(WORK_HOME)] ? $::env(WORK_HOME) : "build/flow"}]
set results_dir $work_dir/results/asap7/naseberry_liq/base
set stamp_dir   $work_dir/stamps

# stage  inputs  result patterns  final result
set stages {
    kit       {scripts/reduced_stack.tcl}
              {}
              {}
    yosys     {flow/config.mk:Design flow/config.mk:Corners flow/config.mk:Synthesis
               RTL_FILES DONT_USE_CELLS ORFS_EXTRA}
              {1_1_* 1_2_* clock_period.txt mem*.json}
              1_2_yosys.v
    synth     {constraints/naseberry_liq.sdc}
              {1_synth.*}
              1_synth.odb
    floorplan {flow/config.mk:Floorplan flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/wire_rc.tcl
               flow/start_area.tcl
               flow/macros.tcl flow/pdn.tcl flow/feed_points.tcl}
              {2_*}
              2_floorplan.odb
    place     {flow/config.mk:Placement flow/regions.tcl flow/pins.tcl flow/place.tcl flow/chains.tcl
               flow/scan_enable.tcl}
              {3_*}
              3_3_place_gp.odb
    cts       {flow/config.mk:Clock flow/clock_common.tcl flow/pre_clock.tcl flow/clock.tcl
               flow/balance.tcl flow/scan_hold.tcl flow/port_hold.tcl}
              {4_*}
              4_cts.odb
    grt       {flow/config.mk:Routing flow/route.tcl}
              {5_1_* route.guide}
              5_1_grt.odb
    drt       {flow/config.mk:Detailed}
              {5_2_* 5_3_*}
              5_3_fillcell.odb
    eco       {flow/eco_common.tcl flow/eco_report.tcl}
              {5_4_* 5_5_*}
              5_5_eco_route.odb
    trim      {flow/eco_trim.tcl flow/clock_common.tcl flow/setup.tcl}
              {5_7_* 5_route.*}
              5_route.odb
    finish    {}
              {6_*}
              6_final.odb
}

proc file_hash {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc text_hash {text} {
    return [lindex [exec sha256sum << $text] 0]
}

# The section of a file whose ruled title starts with the given word.
proc section_text {path title} {
    set text {}
    set inside 0
    set lines [split [read [set channel [open $path r]]] "\n"]
    close $channel
    foreach line $lines previous [concat {{}} $lines] {
        if {[regexp {^# (\S+)} $line -> word] && [string match "# ---*" $previous]} {
            set inside [expr {$word eq $title}]
        }
        if {$inside} {
            append text $line "\n"
        }
    }
    return $text
}

# Environment names in an input list stand for their value, so the RTL
# file list counts both by name and by content. PATH:TITLE stands for one
# section of a settings file.
proc input_text {inputs} {
    set text {}
    foreach input $inputs {
        if {[regexp {^(.+):(\w+)$} $input -> path title]} {
            append text "$input [text_hash [section_text $path $title]]\n"
        } elseif {[regexp {^[A-Z_]+$} $input]} {
            # An unset name would change every hash from its stage on, and
            # prepare would then delete those stages' results: the Makefile
            # always sets these, so a call without one is refused.
            # ORFS_EXTRA reaches every ORFS step and is usually empty; it is
            # hashed with the first of them, so that any setting given
            # there rebuilds the whole flow.
            if {![info exists ::env($input)] || ($::env($input) eq "" && $input ne "ORFS_EXTRA")} {
                error "stage.tcl: $input is not set; run the stages through make"
            }
            set value $::env($input)
            append text "$input=$value\n"
            if {$input eq "RTL_FILES"} {
                foreach path $value {
                    append text "$path [file_hash $path]\n"
                }
            }
        } elseif {[file exists $input]} {
            append text "$input [file_hash $input]\n"
        } else {
            append text "$input missing\n"
        }
    }
    return $text
}

proc stage_files {patterns} {
    set files {}
    foreach pattern $patterns {
        lappend files {*}[glob -nocomplain -directory $::results_dir $pattern]
    }
    return [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $files]
}

proc read_stamp {stage} {
    set path $::stamp_dir/$stage
    if {![file exists $path]} {
        return {}
    }
    set channel [open $path r]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

file mkdir $stamp_dir
set chain {}
set changed 0
foreach {stage inputs patterns final} $stages {
    set hash [text_hash "$chain\n$stage\n[input_text $inputs]"]
    set chain $hash

    if {$action eq "prepare"} {
        if {!$changed && $stage eq "kit"} {
            if {$hash ne [read_stamp kit] || ![file exists build/kit/asap7/config.mk]} {
                puts "stage kit: building the reduced stack"
                exec tclsh scripts/reduced_stack.tcl build/kit >@ stdout 2>@ stderr
                set channel [open $stamp_dir/kit w]
                puts $channel $hash
                close $channel
            }
        } elseif {!$changed && $hash eq [read_stamp $stage] && [file exists $results_dir/$final]} {
            foreach path [stage_files $patterns] {
                file mtime $path [clock seconds]
            }
            puts "stage $stage: unchanged"
        } elseif {$stage ne "kit"} {
            if {!$changed} {
                puts "stage $stage: inputs changed, rebuilding from here"
            }
            # ORFS copies the SDC at synthesis. A new SDC alone is copied
            # here, so that only the database step after Yosys runs again.
            if {!$changed && $stage eq "synth" && [file exists $results_dir/1_2_yosys.v]} {
                file copy -force constraints/naseberry_liq.sdc $results_dir/1_2_yosys.sdc
                file mtime $results_dir/1_2_yosys.sdc [clock seconds]
            }
            set changed 1
            file delete -force {*}[stage_files $patterns] $stamp_dir/$stage
        }
    } elseif {$action eq "record"} {
        if {$final ne "" && [file exists $results_dir/$final]} {
            set channel [open $stamp_dir/$stage w]
            puts $channel $hash
            close $channel
        }
    } else {
        error "usage: stage.tcl prepare|record LAST_STAGE"
    }

    if {$stage eq $last_stage} {
        break
    }
}
