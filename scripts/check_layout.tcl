# ------------------------------------------------------------------------
# check_layout.tcl    Cell mix, pins and clock tree of a finished layout
# ------------------------------------------------------------------------

# Usage: make check-layout [LAYOUT_ODB=6_final.odb], which runs this under
# the ORFS 'run' target with CHECK_ODB and CHECK_SETTINGS. CHECK_SDC
# replaces the SDC. CHECK_SPEF names extracted parasitics, which a routed
# database needs; an unrouted one is timed with placement estimates. Any
# finding, or a value that can't be read, fails the run.
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}]
if {![info exists ::env(SCRIPTS_DIR)] || $odb_file eq "" || ![file exists $odb_file] || ![llength $settings]} {
    puts "FAIL usage: make check-layout, or ORFS run with CHECK_ODB=ODB CHECK_SETTINGS=SETTINGS"
    exit 1
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
if {![file exists $sdc_file]} {
    puts "FAIL SDC $sdc_file is missing"
    exit 1
}

source [file join [file dirname [info script]] check_common.tcl]
set values [read_settings $settings]

set slvt_limit       0.28
set port_spread_ps   30.0
set typical_slew_ps  60.0

# ------------------------------------------------------------------------
# Liberty, database and constraints
# ------------------------------------------------------------------------

# The typical corner is added when the kit has a typical Liberty for every
# cell library.
set typical_libs {}
if {[info exists ::env(TC_NLDM_LIB_FILES)] && [llength $::env(TC_NLDM_LIB_FILES)]} {
    set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    foreach path $typical_libs {
        if {![file exists $path]} {
            set typical_libs {}
            break
        }
    }
}
if {[llength $typical_libs]} {
    set ::env(CORNERS) "$::env(CORNERS) typical"
    set ::env(TYPICAL_LIB_FILES) $typical_libs
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner {slow fast} {
    if {$corner ni [sta::scenes]} {
        puts "FAIL corner $corner is not defined (corners [sta::scenes])"
        exit 1
    }
}

# The port budgets don't move any clock arrival, so the SDC is read before
# the tree is marked as built. That skips its mean-arrival search, which
# is a full timing update.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A routed database is timed with its extracted parasitics at every corner,
# since the placement estimate leaves out the routes' detours and vias.
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        puts "FAIL parasitics $spef_file are missing"
        exit 1
    }
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef_file
    }
    puts "check_layout: parasitics extracted ($spef_file)"
} elseif {$routed} {
    puts "FAIL the database is routed, and no extracted parasitics were given (CHECK_SPEF)"
    exit 1
} else {
    estimate_parasitics -placement
    puts "check_layout: parasitics estimated from placement"
}

set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------
# Cell mix and utilization
# ------------------------------------------------------------------------

set cells       0
set slvt_cells  0
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"
              && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
if {!$cells} {
    puts "FAIL no standard cells in $odb_file"
    exit 1
}
set slvt_share [expr {double($slvt_cells) / $cells}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT cells are %.1f%% of standard cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "check_layout: %d standard cells, %.1f%% SLVT by count" $cells [expr {100 * $slvt_share}]]
puts [format "check_layout: utilization %.3f (cells %.1f, taps %.1f, macros %.1f over core %.1f um2)" \
    $utilization $cell_area $tap_area $macro_area $core_area]

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

# The south macro row is the one flush with the south core edge.
set south_span {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < round(0.048 * $unit)} {
        lappend south_span [$box xMin] [$box xMax]
    }
}
check_pins $block $south_span

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# A tree has CTS_BUF_LIST cells on the clock nets.
set tree_pins {}
set tree_buffers 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "clock-tree pin $name is not in the timing graph"
            continue
        }
        lappend tree_pins $pin
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [setting CTS_BUF_LIST]} {
            incr tree_buffers
        }
    }
}
if {!$tree_buffers} {
    fail "no CTS_BUF_LIST cell drives a clock net, so $odb_file has no clock tree"
}

# ------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------

# report_clock_skew -clocks fails in this OpenSTA build, so every clock is
# reported per corner. The report also brings the clock arrivals up to
# date, which the path iterator below doesn't.
set skews {}
foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_skew -scenes $corner -digits 1
    set report [sta::redirect_string_end]
    puts -nonewline $report
    foreach line [split $report "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> skew]} {
            dict set skews $clock $corner $skew
        }
    }
}
foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
        if {![dict exists $skews $clock $corner]} {
            fail "report_clock_skew at $corner has no setup skew for $clock"
        }
    }
}

# Latest arrival in ps of the rising edge of each clock at a pin, by clock
# and corner. Path tags read "<index> <corner> ^max <clock> ^ (clock prop) ...".
proc pin_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
                    continue
                }
                set time [expr {1e12 * [$path arrival]}]
                if {$mark eq "^" && (![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner])} {
                    dict set found $clock $corner $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# Clock pins of registers and SRAMs
set sinks [all_registers -clock_pins]
foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]]} {
            lappend sinks [sta::find_pin [$inst getName]/[$mterm getName]]
        }
    }
}

set arrivals {}
foreach pin $sinks {
    dict for {clock by_corner} [pin_arrivals $pin] {
        dict set arrivals $clock [get_full_name $pin] $by_corner
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion delays of one clock at one corner
proc delays {pins corner} {
    set times {}
    dict for {pin by_corner} $pins {
        if {[dict exists $by_corner $corner]} {
            lappend times [dict get $by_corner $corner]
        } else {
            fail "$pin has no clock arrival at $corner"
        }
    }
    return $times
}

puts "check_layout: insertion delay at register and SRAM clock pins, latest rising edge, ps"
puts [format "    %-8s %-8s %6s %8s %8s %8s %8s" clock corner pins min mean max skew]
foreach clock {clk reg_clk} {
    if {![dict exists $arrivals $clock]} {
        fail "no register or SRAM clock pin sees $clock"
        continue
    }
    foreach corner {slow fast} {
        set times [delays [dict get $arrivals $clock] $corner]
        if {![llength $times] || ![dict exists $skews $clock $corner]} {
            continue
        }
        puts [format "    %-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
            [dict get $skews $clock $corner]]
    }
}

# ------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------

# Registers whose D is reached from an input port, or that reach an output
# port, both through logic. OpenSTA has no all_fanout, so the netlist is
# walked, and a master named like a flop, latch or clock gate ends a walk.
# The database escapes brackets in instance names and OpenSTA does not, so
# the backslashes are dropped.
proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]}]
}

# Walk from port nets through logic until registers. Forward, a register
# counts by its D or SI pin (a chain's first flop takes scan_in, which func
# mode times); backward, any register that drives the walk counts.
proc port_path_registers {front forward} {
    set found {}
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                    }
                    continue
                }
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    set onward [expr {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                    if {$onward && $pin_net ne "NULL" && ![dict exists $seen [$pin_net getName]]} {
                        dict set seen [$pin_net getName] 1
                        lappend next $pin_net
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk reg_clk}} {
        lappend input_nets [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_nets [$bterm getNet]
    }
}
set port_registers [dict merge [port_path_registers $input_nets 1] [port_path_registers $output_nets 0]]

set port_pins {}
if {[dict exists $arrivals clk]} {
    dict for {pin by_corner} [dict get $arrivals clk] {
        if {[dict exists $port_registers [regsub {/[^/]+$} $pin {}]]} {
            dict set port_pins $pin $by_corner
        }
    }
}
if {![dict size $port_pins]} {
    fail "no clk register lies on a port path"
}
foreach corner {slow fast} {
    set times [delays $port_pins $corner]
    if {![llength $times]} {
        continue
    }
    set middle [mean $times]
    set worst 0.0
    set worst_pin {}
    set outside 0
    dict for {pin by_corner} $port_pins {
        if {![dict exists $by_corner $corner]} {
            continue
        }
        set offset [expr {[dict get $by_corner $corner] - $middle}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
        if {abs($offset) > $port_spread_ps} {
            incr outside
        }
    }
    puts [format "check_layout: %d clk port registers at %s, mean %.1f ps, worst %+.1f ps (%s)" \
        [llength $times] $corner $middle $worst $worst_pin]
    if {$outside} {
        fail [format "%d of %d clk port registers at %s lie over %.0f ps from their mean %.1f ps (worst %s %+.1f ps)" \
            $outside [llength $times] $corner $port_spread_ps $middle $worst_pin $worst]
    }
}

# ------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------

# write_sdc is the plain way to see which clock-path limits the SDC set.
set written [file join $::env(OBJECTS_DIR) check_layout_written.sdc]
write_sdc -no_timestamp $written
set sdc_limits {}
set channel [open $written r]
foreach line [split [read $channel] "\n"] {
    if {[string match "*set_max_transition*-clock_path*" $line]} {
        if {![regexp {(-?[0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> limit clocks]} {
            fail "can't read '$line'"
            continue
        }
        foreach clock $clocks {
            dict set sdc_limits $clock [expr {double($limit)}]
        }
    }
}
close $channel

# The slew property is the worst over all corners, so each corner's slew
# is read from the scene string, in ps.
proc corner_slew {pin corner} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]
            if {![string is double -strict [string trim $text]]} {
                fail "slew '$text' of [get_full_name $pin] at $corner can't be read"
                return 0.0
            }
            set slew [expr {max($slew, [string trim $text])}]
        }
    }
    return $slew
}

if {![llength $tree_pins]} {
    fail "no clock-tree pins"
}
set corner_list [expr {[llength $typical_libs] ? {slow fast typical} : {slow fast}}]
if {[dict size $sdc_limits]} {
    puts "check_layout: SDC clock-path transition limits in ps: $sdc_limits"
} elseif {[llength $typical_libs]} {
    puts "check_layout: the SDC sets no clock-path max transition, so typical is held to $typical_slew_ps ps"
} else {
    puts "check_layout: the SDC sets no clock-path max transition and the kit has no typical Liberty,\
        so the typical corner could not be checked"
}
foreach corner $corner_list {
    set worst 0.0
    set worst_pin {}
    set over {}
    foreach pin $tree_pins {
        set slew [corner_slew $pin $corner]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {[dict size $sdc_limits]} {
            foreach clock [dict keys [pin_arrivals $pin]] {
                if {[dict exists $sdc_limits $clock] && $slew > [dict get $sdc_limits $clock]} {
                    dict incr over $clock
                }
            }
        }
    }
    puts [format "check_layout: worst clock-pin slew at %s %.1f ps (%s) over %d pins" \
        $corner $worst $worst_pin [llength $tree_pins]]
    dict for {clock count} $over {
        fail [format "%d %s clock-tree pins at %s exceed the SDC limit %.1f ps" \
            $count $clock $corner [dict get $sdc_limits $clock]]
    }
    if {$corner eq "typical" && ![dict size $sdc_limits] && $worst > $typical_slew_ps} {
        fail [format "worst clock-pin slew at typical %.1f ps, over %.0f ps" $worst $typical_slew_ps]
    }
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

verdict check_layout [format "%s, SLVT %.1f%%, utilization %.3f" \
    [file tail $odb_file] [expr {100 * $slvt_share}] $utilization]
