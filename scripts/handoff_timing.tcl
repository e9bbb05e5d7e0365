# ------------------------------------------------------------------------
# handoff_timing.tcl    Constraints, timing model and port timing at one corner
# ------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/handoff_timing.tcl, with
#   HANDOFF_ODB     final database
#   HANDOFF_SPEF    parasitics of this corner
#   HANDOFF_CORNER  SS, TT or FF
#   HANDOFF_MODE    func or shift
#   HANDOFF_DIR     hand-off folder
#   HANDOFF_MODEL   1 to write the timing model (func only)
#   KIT_DIR, SDC_FILE
# Writes DIR/work/MODE_CORNER.sdc (write_sdc) and MODE_CORNER.calls.tsv
# (every exception as called, with its SDC line). A model session writes
# them as model_MODE_CORNER.*, and DIR/naseberry_liq_CORNER.lib,
# DIR/work/clocks_CORNER.tsv and DIR/work/ports_CORNER.tsv.
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_MODE HANDOFF_DIR HANDOFF_MODEL KIT_DIR SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set model   $::env(HANDOFF_MODEL)
set out_dir $::env(HANDOFF_DIR)
set work    $out_dir/work
set stem    $work/[expr {$model ? "model_" : ""}]${mode}_$corner
file mkdir $work
if {$corner ni {SS TT FF} || $mode ni {func shift} || ($model && $mode ne "func")} {
    puts "FAIL corner $corner, mode $mode, model $model"
    exit 1
}

# ------------------------------------------------------------------------
# Liberty of this corner alone
# ------------------------------------------------------------------------

set lib_dir $::env(KIT_DIR)/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
# The SRAMs have a typical view only, which the SDC derates.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    lappend libs $lib_dir/$macro.lib
}
if {[llength $libs] != 13} {
    puts "FAIL expected 13 Liberty files at $corner, found [llength $libs]"
    exit 1
}
# The clock gate's falling arc to GCLK holds only while ENA or SE is high,
# and OpenSTA passes no edge through it once SE is held high in shift mode,
# which leaves the gated registers without a clock. The shift session
# reads a copy of the flop libraries without that condition.
if {$mode eq "shift"} {
    file mkdir $work/liberty
    set copies {}
    foreach lib $libs {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set channel [open $lib r]
            set text [read $channel]
            close $channel
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
            if {!$count} {
                puts "FAIL no clock-gate condition in $lib"
                exit 1
            }
            set lib $work/liberty/[file tail $lib]
            set channel [open $lib w]
            puts -nonewline $channel $text
            close $channel
        }
        lappend copies $lib
    }
    set libs $copies
}

suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------
# Constraints as sign-off reads them
# ------------------------------------------------------------------------

# Exceptions are recorded with the SDC line they come from, so that their
# written reasons can be carried into the hand-off copy.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
                        set_case_analysis set_clock_groups set_disable_timing set_timing_derate}
set calls [open $stem.calls.tsv w]

proc object_text {value} {
    set kinds {}
    set names {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            return [list $value]
        }
        lappend kinds $kind
        switch -- $kind {
            Clock       { lappend names [get_name $item] }
            Port - Pin  { lappend names [get_full_name $item] }
            LibertyCell { lappend names [get_name [$item liberty_library]]/[get_name $item] }
            default     { return [list $value] }
        }
    }
    set command [dict get {Clock get_clocks Port get_ports Pin get_pins LibertyCell get_lib_cells} [lindex $kinds 0]]
    return "\[$command {$names}\]"
}

# The timer records a sourced file by its normalized path, with the
# checkout's fixed-length link resolved, so both sides are normalized.
proc call_site {} {
    set sdc [file normalize $::env(SDC_FILE)]
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc} {
            return [dict get $frame line]
        }
    }
    return 0
}

# OpenSTA reads the caller's frame for the line of a message, which fails
# behind a wrapper, so the line is left unknown.
proc ::sta::sdc_filename {} { return $::env(SDC_FILE) }
proc ::sta::sdc_file_line {} { return 0 }

foreach command $exception_commands {
    rename ::$command ::handoff_real_$command
    proc ::$command {args} [format {
        set words [lmap arg $args {object_text $arg}]
        puts $::calls [join [list %1$s [call_site] [join [concat %1$s $words]]] \t]
        ::handoff_real_%1$s {*}$args
    } $command]
}

# The model session withholds the driving cells: write_timing_model would
# count the clock port's driving cell into every arc. They are recorded
# for the hand-off copy instead.
if {$model} {
    rename ::set_driving_cell ::handoff_real_set_driving_cell
    proc ::set_driving_cell {args} {
        set words [lmap arg $args {object_text $arg}]
        puts $::calls [join [list set_driving_cell [call_site] [join [concat set_driving_cell $words]]] \t]
    }
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
close $calls
foreach command [concat $exception_commands [expr {$model ? "set_driving_cell" : ""}]] {
    rename ::$command {}
    rename ::handoff_real_$command ::$command
}
write_sdc -no_timestamp $stem.sdc
puts "handoff_timing: $mode constraints at $corner written to $stem.sdc"

if {!$model} {
    exit 0
}

# ------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------

# The model leaves out derates, clock uncertainty and the driving cells,
# so the block's clocks and ports are timed without them.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
}

# Latest (max) or earliest (min) arrival in ps of the rising clock edge at
# a pin, by clock
proc pin_arrivals {pin {side max}} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
                    continue
                }
                set time [expr {1e12 * [$path arrival]}]
                if {$mark eq "^" && (![dict exists $found $clock]
                                     || [tcl::mathfunc::$side $time [dict get $found $clock]] == $time)} {
                    dict set found $clock $time
                }
            }
            $paths finish
        }
    }
    return $found
}

sta::redirect_string_begin
report_clock_skew -digits 1
set skew_report [sta::redirect_string_end]
set skews {}
foreach line [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> skew]} {
        dict set skews $clock $skew
    }
}

set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]]} {
                lappend sinks [sta::find_pin [$inst getName]/[$mterm getName]]
            }
        }
    }
}
set times {}
foreach pin $sinks {
    dict for {clock time} [pin_arrivals $pin] {
        dict lappend times $clock $time
    }
}

set channel [open $work/clocks_$corner.tsv w]
puts $channel [join {clock corner sinks min_ps mean_ps max_ps skew_ps} \t]
foreach clock {clk reg_clk} {
    if {![dict exists $times $clock] || ![dict exists $skews $clock]} {
        puts "FAIL no clock arrival or skew for $clock at $corner"
        exit 1
    }
    set values [dict get $times $clock]
    puts $channel [join [list $clock $corner [llength $values] \
        [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f [tcl::mathfunc::max {*}$values]] [dict get $skews $clock]] \t]
}
close $channel

# ------------------------------------------------------------------------
# Port timing of the block, as the model sees it
# ------------------------------------------------------------------------

# The budgets count from a reference register's clock pin. Its late and
# early arrivals are what the model's check adds to the port delays.
sta::worst_slack_cmd max
set written [open $stem.sdc r]
set references {}
foreach line [split [read $written] "\n"] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $written
set reference_lines {}
dict for {clock pin} $references {
    set late  [dict get [pin_arrivals [sta::find_pin $pin] max] $clock]
    set early [dict get [pin_arrivals [sta::find_pin $pin] min] $clock]
    lappend reference_lines [list reference $clock $pin [format %.3f $late] [format %.3f $early]]
}

source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_timing $work/ports_$corner.part $reference_lines

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

# The timer keeps each net's reduced parasitics from the first arrival it
# computed, with the SDC's output loads, and write_timing_model times the
# outputs without them. The parasitics are read again first, or the
# model's clock-to-output counts the 4 fF load twice.
read_spef $::env(HANDOFF_SPEF)

set lib_file $out_dir/naseberry_liq_$corner.lib
write_timing_model -library_name naseberry_liq_$corner -cell_name naseberry_liq $lib_file
puts "handoff_timing: timing model written to $lib_file"

# The port table comes last, since make takes it for the session's result.
file rename -force $work/ports_$corner.part $work/ports_$corner.tsv
puts "handoff_timing: clock and port timing at $corner written to $work"

